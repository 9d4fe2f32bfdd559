Top placement
=============

The top was placed for the first time at the specification's clocks. The
engine's views came from its clock-tree database (RTL 17094a0), one corner a
session, from the constraints without drivers:

.. code-block:: text

   make -o build/flow/tdfe_engine/cts.done engine-views VIEW_STAGE=4_cts
   make -o build/flow/tdfe_engine/views.done RTL_DIR=build/snap/da21da1/rtl top-gplace
   make -o build/flow/tdfe_engine/views.done RTL_DIR=build/snap/da21da1/rtl top-place

``-o`` keeps make from rebuilding the engine while its RTL moves on, and
``RTL_DIR`` points at a copy of the committed RTL of da21da1, so the top's
synthesis doesn't read files that are being edited. In the slow view the engine
drives ``dec_valid`` 446 ps after its clock pin and asks ``dec_ready`` to be
set up 86 ps before it. The fast view gives 253 ps and 20 ps.

Floorplan
---------

The first floorplan stopped on the last engine:

.. code-block:: text

   [INFO MPL-0035] Macro u_engine0 placed. Bounding box (1.104um, 1.080um), (233.412um, 130.140um). Orientation R0
   [ERROR MPL-0034] Cannot place u_engine3 at (728.004, 1.08) (960.312, 130.14), outside of the core (1.08, 1.08) (960.282, 246.24).

``place_macro`` moves each engine east by up to 0.048 um so that its M5 pins
land on tracks, and the rows end on a whole site, 0.03 um inside the core's
nominal edge. The die is now 961.5 um wide, which leaves 0.108 um to spare. The
channels measure 9.996 um.

Global placement
----------------

The first global placement ran with the placer's routability mode and was
stopped after 16 minutes and nine routability rounds:

.. code-block:: text

   [INFO GPL-0040] Routability iteration: 9
   [INFO GPL-0041] Total routing overflow: 408.9544
   [INFO GPL-0042] Number of overflowed tiles: 351916 (48.21%)

The engines cover 51% of the core, and their abstracts block M1 to M6, so the
estimate finds nearly every tile above them overflowed whatever the top's cells
do. It inflated the cells in each round without any gain. The top now places
for timing alone (``GPL_ROUTABILITY_DRIVEN = 0``), and global placement took 4
and 8 minutes for its two passes. The top's 25,506 cells stand along the
engines' north edges, with the register port at the middle channel and the tap
staging beside its macros east of the keep-out.

Timing
------

Slow corner, placement parasitics, ideal clocks, with the sign-off
constraints (drivers included):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Placed (``3_place``)
   * - clk_core WNS (ps)
     - +90.1
     - +90.8
   * - clk_fe WNS (ps)
     - -32.6
     - -25.8
   * - clk_reg WNS (ps)
     - +4530.5
     - +4529.5
   * - TNS (ps)
     - -62.2
     - -51.3
   * - Hold WNS, slow (ps)
     - +14.0
     - +13.9
   * - Cells (taps aside), cell area
     -
     - 25,506, 3,268 um2
   * - Utilization
     -
     - 54.0%

Both misses are within the 5% of each period asked of placement (83 ps on
clk_fe). Repair of setup comes with the clock tree.

The clk_fe misses run from ``u_distributor/head[1]`` to the clock-gate enables
of engines 2 and 3 (``u_distributor/g_engine[2].u_gate``). The dispatch
condition indexes the 32 registered space bits with the head's channel, and the
placer puts each engine's space bits next to its engine. The path then crosses
the strip three times (x = 36, 493, 40 and 489 um), and three chains of four
buffers take 750 ps of it. The worst clk_core path is ``dec_data[8]`` out of
``u_output_merge``, 91 ps to spare, with two buffers on its way to the east edge.

Checks
------

The floorplan check on ``3_place.odb`` (``make top-check-floorplan
CHECK_STAGE=3_place``) passes all ten items: routing to M7, no pin above M7,
the keep-out empty and blocked on M1 to M7 with no grid shape below M8, 54.0%
utilization, every pin on its edge, four engines R0, widest channel 9.996 um.

The early sign-off (``signoff run signoff/tdfe.toml --early
build/flow/tdfe/results/asap7/tdfe/base/3_place.odb``) fails on 28 endpoints:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 55 s
           fail endpoints/func: 28 endpoints are unconstrained: u_error_return/g_fifo[0].u_fifo/write_record[25]$_DFF_P_/D, ...
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fe_n, rst_reg_n
   PASS  sdc          22 of 22 items passed, 56 s
   PASS  exceptions   3 of 3 items passed, 56 s

The engine ties ``err_data[31:25]`` to zero, so its view has no arc for them,
while the top's error FIFOs still register all 32 bits
(``top_error_fifo.write_record``). The fix is in the RTL: the top should keep
only the bits that the engine drives. The flow check (``make top-check
CHECK_STAGE=3_place``) reports the same endpoints, and also the three reset
inputs without an input delay, which only ``set_max_delay`` bounds, as
sign-off accepts.

Not run yet: the top's clock tree, timing repair and routing.

Second outline
--------------

Once the engine shrank to 214.812 x 119.34 um (run record engine-cts), its
views were written again from its new clock-tree database, and the top was
sized for 54% with the same allowance for its cells: the die is
891.54 x 231.39 um, its strip 110 um tall. The reset of the front end moved from
the west edge to the middle channel with the other resets, as the
specification's floorplan has it.

The first placement on this outline (top-place-2) failed the new channel
check:

.. code-block:: text

   check_floorplan: pass channels (4 engines, widest channel 10.02 um)
   check_floorplan: FAIL channel_mouths (2 pins outside their channel rst_fe_n scan_en)

The pin script took each channel's x range from the engine widths, while
``place_macro`` had moved the engine east of it by up to 0.048 um, so the pin
placer put ``rst_fe_n`` at x = 440.736 um, above the corner of engine 1
(440.748 um). The regions now stay 0.5 um clear of both engines. The script
also runs in the floorplan step, before the engines are placed, so it can't
read their places. The second placement (top-place-3) passes all 11 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-3, global
     - top-place-3, placed
   * - Die (um)
     - 961.5 x 247.32
     - 891.54 x 231.39
     - 891.54 x 231.39
   * - clk_core WNS (ps)
     - +90.8
     - +106.1
     - +105.9
   * - clk_fe WNS (ps)
     - -25.8
     - -13.5
     - -8.3
   * - clk_reg WNS (ps)
     - +4529.5
     - +4531.5
     - +4532.5
   * - TNS (ps)
     - -51.3
     - -26.6
     - -14.3
   * - Hold WNS, slow (ps)
     - +13.9
     - +14.2
     - +14.1
   * - Cells (taps aside), cell area
     - 25,506, 3,268 um2
     -
     - 25,416, 3,255 um2
   * - Utilization
     - 54.0%
     -
     - 53.7%

The remaining clk_fe miss is the distributor's dispatch path of the first
outline, now 8.3 ps over. The early run gives the same verdict as before: only
the 28 register inputs behind the engine's constant ``err_data[31:25]`` fail.

Clock tree, first look
----------------------

The top of RTL 93b27aa (error FIFOs 25 bits wide) was synthesized and placed
again with the engine's final views and taken through the tree
(``make -o build/flow/tdfe_engine/views.done RTL_DIR=build/snap/93b27aa/rtl
top-cts``). Its early run now passes constrained (19 of 19): the 28 endpoints
are gone.

.. code-block:: text

   Detached 10 macro clock pins
   [INFO CTS-0011]  Clock net "clk_core" for macros has 104 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1274 sinks.
   [INFO RSZ-0046] Found 1138 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4896 hold buffers.
   worst slack max -99.33
   worst slack min 15.01

The tree builder put the four engines and 100 clock gates on one tree and the
registers on another, and delayed the register tree with a chain of about 25
buffers. The engines' clock pins see 412 ps (plus 165 ps inside, by their
views), the top's registers 700 to 1220 ps, a skew of 626 ps on clk_core. The
4,896 hold buffers (21% more cells, 3,849 um2 in all) pay for it. Balancing
the top's registers against the engines is the next work at this level.

With the SDC held as at sign-off, clk_core meets with 4.0 ps and clk_reg with
4.5 ns. clk_fe misses by 99.7 ps on the distributor's dispatch path, from
``u_distributor/head[0]`` through the 32-way selection of the registered space
bits and back to each engine's data clock gate
(``u_distributor/g_engine[2].u_gate``, enable pin). It crosses the strip
three times, as at placement, and the gate's clock now comes 213 ps before the
head register's. The path is in the RTL: the dispatch decision reaches a clock
gate in the same cycle in which it is formed from the head's channel.
