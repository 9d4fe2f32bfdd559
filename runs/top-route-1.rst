Top, first routing
==================

The top was taken from synthesis to GDS for the first time, from RTL bddd3e2
(the distributor's dispatch a cycle ahead, the output merge without the
engine's constant byte bits), with scan chains stitched in the flow, the
engine clock chains of ac839df and the wider M8 and M9 straps:

.. code-block:: text

   make NUM_CORES=5 -o build/flow/tdfe_engine/views.done ENGINE_VIEWS=$PWD/build/old-engine/views \
     RTL_DIR=build/snap/top-final/rtl top-grt
   make NUM_CORES=12 ... top-finish

The engine's second routing was still running when the top started, so the
top was built on the views of the first routed engine (RTL eb1f675, copied
to ``build/old-engine``). Its clock-tree insertion at its port registers was
283 to 312 ps at SS, against 275 to 314 ps on the second routing, so the
balance of the top's tree carries over. Its pins do not: the engine's pin
placer moved 239 of 265 pins by up to 2.2 um between the two routings, so
this top fits only the first routed engine, and its sign-off names that
engine.

Placement and scan
------------------

The first placement stopped in timing-driven global placement:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input531/Y: wire step options empty

``input531`` was the port buffer of ``scan_en``, which drives 4,999 scan
enables at the top. ``scan_en`` is now dont-touch from the start of global
placement to its end, so that port buffering and the placer's buffering
leave it alone, and repair buffers it afterwards (commit 2b0e398). The
floorplan's first run stopped on the new M9 straps (``PDN-0175``, a 10.8 um
pitch needs at most 3.6 um of width at 1.6 um spacing), which then got 3.6 um.
All 105 bump points of the drop analysis lie on their straps (checked on
``2_floorplan.odb``).

.. code-block:: text

   scan_swap: 4863 flops swapped, 0 output inverters added, 354.51 um2 added
   scan_swap: 42 flops without a scan twin left out of the chains
   scan_stitch: chain 0 clk_core flops 1899 latches 2 inverting 1 partitions u_engine0:0 u_engine1:0
   scan_stitch: chain 1 clk_core flops 1895 latches 2 inverting 1 partitions u_engine2:0 u_engine3:0
   scan_stitch: chain 2 clk_fe flops 1015 latches 4 inverting 1 partitions u_engine0:1 u_engine1:1 u_engine2:1 u_engine3:1
   scan_stitch: chain 3 clk_reg flops 54 latches 0 inverting 0 partitions

The 42 flops without a scan twin are the reset synchronizers (asynchronous
set and reset). After placement, with the sign-off constraints, clk_core had
+78.6 ps, clk_fe -27.2 ps and clk_reg +4.3 ns. The clk_fe miss is the path
from ``scan_in[2]`` (833 ps of input delay in the functional mode) to a scan
flop of the tap FIFO; the functional paths had +82 ps.

Clock tree
----------

The engines' clock pins were taken off the tree and given chains of their
own, padded to the top registers' mean arrival less the engine's insertion
from its views (runs/top-clock.rst):

.. code-block:: text

   Root of clk_core: 8 delay buffers ahead of 2 tree roots
   Clock of u_engine0/clk_core: 1 delay buffers, +4.2 ps from the top registers at slow, +20.3 at fast
   Clock of u_engine1/clk_core: 8 delay buffers, -0.7 ps from the top registers at slow, +9.0 at fast
   Clock of u_engine2/clk_core: 7 delay buffers, +1.6 ps from the top registers at slow, +10.0 at fast
   Clock of u_engine3/clk_core: 0 delay buffers, -4.9 ps from the top registers at slow, +16.6 at fast
   [INFO RSZ-0046] Found 4350 endpoints with hold violations.
       final |       0 |    7001 |            0 |    +0.5% |  20.002 |   0.000 | u_register_port/read_data[16]$_DFFE_PP_/SI
   worst slack max 36.96
   worst slack min 20.00

The stage took 32 minutes, most of it in the padding loop and in hold
repair, whose 7,001 buffers pay for the spread of the top's own registers
(about 150 ps on clk_core, runs/top-clock.rst). A second tree with room for
40% more buffers was started as a fallback and stopped once this one
finished.

Global routing had no overflow (5.0% usage, 483,682 um of wire). Its repair
ended at +22.8 ps setup with the ``scan_in[2]`` path left, and +20.0 ps hold
after 162 more buffers.

Detailed routing and GDS
------------------------

Detailed routing took 2 hours 5 minutes on 12 threads (16.6 GB), twice the
engine's time for a fifth of its wire use. The violations per iteration were
12,893, 1,981, 1,489, 42, 4, 2 and 0. The first iteration alone took 37
minutes, most of it beside the CI run of the same hour. The final stage took
13 minutes, and the GDS was merged with the first routed engine's layout,
which the top's config now names (``ADDITIONAL_GDS``, from the engine work
that gives the views).

Sign-off's netlist reader then stopped on the routed top:

.. code-block:: text

   ERROR: Cannot add cell `\clk_core_root_delay8029' because a signal with the same name was already created

``insert_buffer`` numbers the buffer and the net that it is given from one
counter, so the engine-chain and root-delay buffers of the tree script had
names of nets. ``flow/common/unique_names.tcl`` renamed the 111 such cells
on the final database (the layout is unchanged), the top's final stage now
runs it, and the tree script names buffers and nets apart.

Own checks of the routed top
----------------------------

.. code-block:: text

   check_floorplan: pass keepout_wires (0 of 35209 routed nets in the keep-out )
   check_floorplan: pass utilization (54.3% for 54.0% within 5 points, routed: cells 4859, macros and partitions 105071, over 202358 um2; fill 89952 um2 left out)
   check_floorplan: pass channels (4 engines, widest channel 10.02 um)
   check_floorplan: pass chain 2 (clk_fe, 1015 flops, 4 lockup latches, partitions u_engine0:1 u_engine1:1 u_engine2:1 u_engine3:1)
   18 passed, 0 failed
   check_slvt: pass (0 of 34991 instances are SLVT, 0.00% against 25%)

The flow's own drop analysis in its final report read 1.18% on VDD, fed
over every top strap; sign-off's, fed at the bumps, is the figure that counts.

Sign-off
--------

``signoff run signoff/tdfe.toml -D engine_work=build/old-engine
-D engine_signoff=build/signoff-engine-full/report.json --record`` took 55
minutes, 38 of them in DRC over 432 of the die's 2,160 windows:

.. code-block:: text

   SIGNOFF FAIL tdfe (not signed off): 20 passed; failed: equiv, rtl, crossings, ir, slack, clocks, electrical, constrained, levels

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Cause
   * - slack
     - setup -6.4 ps at SS (13 endpoints), hold -39.4 ps at FF (8), -38.1 ps at SS (115)
     - ``err_ready`` into the error merge; the engines' reset and port inputs, clocked 60 to 140 ps before the top registers
   * - clocks
     - 223.8 ps of clock slew at TT on 7 pins of ``u_tap_staging``
     - a gated branch of the staging buffer
   * - electrical
     - 472 ps of slew at SS on 67 pins of ``u_tap_staging``
     - the staging's long broadcast nets after routing
   * - ir
     - 4.29% on VDD, 4.21% on VSS, at the middle of ``u_engine1``
     - 240 mW of engines fed through the top's 0.544 um M7 straps every 10.8 um
   * - constrained, crossings
     - 8 lockup latch inputs unconstrained, 8 engine ``scan_out`` pins asynchronous
     - the first routed engine has no scan chain, so its views have no scan arcs
   * - equiv, rtl
     - 8 engine ``scan_in`` pins differ from the netlist and the RTL
     - the chains' rewiring of the engines' scan inputs, which the inserted table can't name
   * - levels
     - the named engine run says FAIL
     - it is the first routed engine's, before the frozen RTL

Power at TT on the workload is 281.1 mW, 272.0 mW of it in the macros and the
four engines (60.03 mW each from their run). DRC, LVS (by connectivity),
placement, routing, grid, macros, structure, design, bench, coverage, mutants
and gatesim pass. Utilization is 53.9% by sign-off's count and 54.3% by the
own check, which leaves out fill.

The own checks on this database: floorplan and chain targets 18 of 18, SLVT
0%, flat timing with the first engine's netlist and parasitics (setup
-66.4 ps on clk_core and -44.1 ps on clk_fe at SS, hold -45.6 ps on clk_fe at
FF), skew across the boundary (worst 167.8 ps against 55.5), and timing with
M1 to M4 capacitance raised by 10% (runs/cap-margin.rst). The top's scan
shift simulation was not run.

Next pass
---------

Rebuild the engine at the frozen RTL with its fixed pins, balance the engine
clock chains against the engines' port-register insertion and check them
after routing, widen the top's M7 over the engines, and route the top on the
new engine, so that its scan chains, crossings and levels check become real.
