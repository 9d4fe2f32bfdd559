Engine at the frozen RTL, fourth routing
=========================================

The machine's build folder was lost with the third routing
(runs/engine-route-3.rst), so the engine was built again from an empty
folder with ``make NUM_CORES=10 engine-eco`` at 3669077's flow (RTL
a3722d5, 2026-12-21). Changes against the third routing:

- the tree step gives registers more than 20 um from their tree buffer a
  buffer of their own (``flow/common/clock_sinks.tcl``, BUFx8), ahead of its
  timing repair: 153 pins on 52 nets, the same pins that the third routing's
  ECO trial found on routed parasitics;
- the ECO stage after routing (``make engine-eco``, flow variant ``eco``).

Flow
----

Times on 10 threads, beside the top's early build on 5 to 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 38,032 cells (sign-off's count)
     - under 1 min
   * - floorplan, placement
     - 305 buffers on 6 nets at the resize step
     - 6 min
   * - tree and repair
     - 4,845 hold buffers; setup +62.1 ps, hold +30.0 ps on placement
       parasitics
     - 7.4 min
   * - global route and repair
     - 0 overflow (M2 30.4%, M3 27.6%, M4 21.8% used), 156 slew buffers,
       646 hold buffers, 253 cells resized; setup +60.3 ps, hold +30.0 ps
     - 19 min
   * - detailed route
     - 0 violations after 15 iterations, 0 antenna violations
     - 103 min
   * - final
     - 49,784 standard cells (taps and fill left out), GDS
     - 5 min

The flow's own timer on the routed SPEF read +41.47 ps setup and +15.08 ps
hold, where the third routing read -48.2 ps on the same path class.

.. image:: pictures/engine-route-4.png

Sign-off
--------

The ECO stage did not finish (below), so sign-off ran on the routed database
of the base variant, from views written from it by hand with the views
recipe's commands (``TDFE_STAGE=6_final``, variant base), into
``build/flow/tdfe_engine/views``:

``signoff run signoff/tdfe_engine.toml -D variant=base --out
build/signoff/tdfe_engine -j 5 --record``, 44 minutes:

.. code-block:: text

   SIGNOFF OPEN tdfe_engine (not signed off): 25 passed; open: clocks, electrical
   slack setup/func/SS  pass 0.041465 ns, u_history/window_active[29]$_SDFF_PP1_/QN to u_adder_tree/partial_rows[170]$_DFF_P_/D
   slack hold/func/FF   pass 0.015075 ns, u_tap_memory/g_landing[2].slot[111]$_DFF_P_/QN to .../u_sram/u_macro/wd_in[111]
   clocks slew/func/TT  fail 100.9 ps (at most 60), u_symbol_buffer/symbol_data[0]$_DFF_P_/CLK; 21 of 4878 pins over
   electrical slew/func/SS fail 7 pins over; worst u_context_memory/_2799_/A2 0.5459 ns (at most 0.32)
   ir drop/VDD 0.679 %, drop/VSS 0.690 % (at most 1.5)
   power total 60.51 mW on the run test=workload, mode func, corner TT
   clocks port_skew/func/SS 34.6 ps clk_core (bar 55.5), 48.6 ps clk_fe (bar 83.3)

DRC, LVS, equiv, rtl, gatesim, crossings, constrained, exceptions, bench (11
runs), coverage (100% lines, 100% branches) and mutants (93.3% all, 95%
control) pass. Both open items are rows of signoff/pending.

The clock slew is a new cause. The flow hangs each macro's clock pin on the
nearest leaf of the register tree after the tree is built
(``flow/common/macro_clocks.tcl``). The symbol buffer's two register files
load 25 fF each at wclk, and both landed on clknet_4_4__leaf_clk_fe_regs
with 9 registers: 58 fF on one BUFx8, 99 to 101 ps at its registers at TT,
while the buffer's input sees 8.5 ps. The landing banks' gated leaves, the
cause in the second and third routings, now pass.

The freeze margin of 50 ps setup is missed by 8.5 ps. Hold is above the
10 ps margin at every corner (+15.1 ps at FF, +30.1 ps at SS).

Own checks on the same database: floorplan 13 of 13 (aspect 1.786:1,
utilization 53.7%, pins on their edges, macro orientations, 2 chains of
4,573 and 305 flops covering all 4,878 scan flops), SLVT 0 of 49,784
instances.

ECO
---

The first ECO run read +41.47 ps setup and +15.08 ps hold on the routed SPEF,
found no far clock sinks, inserted 36 buffers in 37 nets for slew, resized 15
cells for setup (to +62.0 ps) and found no hold miss under 15 ps. With 117
nets to route again, detailed routing stopped 50 minutes in, during its
second iteration, with

.. code-block:: text

   [ERROR DRT-1231] Pin u_channel_state/g_channel\[3\].kept\[36\]$_DFF_P_/D does not have access point

on a register that the ECO had not touched. The stage now also routes again
the nets of unchanged cells within 2 um of a changed one in its row, and
retries routing up to three times with the nets of any pin that DRT-1231
names destroyed too (3669077). Its rerun (484 neighbouring cells, 976 nets)
stopped again with DRT-1231 on the same pin, after about 95 minutes and three
optimization iterations (986 violations left), and the retry then failed to
find that pin: the message prints the name with its brackets escaped, as the
database keeps it, and the retry looked it up with the escapes removed. The
lookup now tries the printed name first, which finds the pin's net
(u_channel_state/_0031_) on the ECO's input database; no ECO run has
reached the retry since. Routing the neighbours' nets again did not prevent
the miss.

Tree and global routing with macro clock buffers
------------------------------------------------

Since 7380018 each macro clock pin gets a BUFx8 of its own once it hangs on
the register tree. ``make NUM_CORES=9 engine-grt`` ran the tree step and
global routing again on the same placement (2026-12-21):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - tree and repair
     - 12 macro clock pins buffered, 153 far sinks; 5,060 hold buffers;
       setup +62.6 ps, hold +30.0 ps on placement parasitics
     - 8.9 min
   * - global route and repair
     - 0 overflow, 173 slew buffers, 147 hold buffers (646 before);
       setup +60.0 ps, hold +30.1 ps
     - 15.3 min

Detailed routing of this database has not been run, so the routed figures
above are still those of the build without the macro clock buffers.

Not done in this build: an ECO run to its end, the ECO's sign-off and the
views written by ``make engine-views`` from the ECO database.
