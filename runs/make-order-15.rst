Both levels on the final RTL, in make's order (engine-route-12, top-route-11)
============================================================================

RTL 028e45e: ``tdfe_sync_clear`` in a file of its own, the netlist
unchanged. Flow: the engine's tree-step fix (4cb75d2), the top's clustered
``scan_en`` tree (e6b1b56, 4fc4298), and the top's finish with one repair
round on its routed database (c30f6eb). The build folder
of the earlier runs was gone, so both levels were built from RTL in an empty
one (a link to a new folder under /var/cache), on 2026-12-25.

Commands: ``make NUM_CORES=15 engine-impl-views`` at 10:07; at 10:53
``make NUM_CORES=10 top-route`` and ``make NUM_CORES=5 engine-views`` side by
side.

Engine to GDS (engine-route-12)
-------------------------------

Stage times on 15 threads:

.. code-block:: text

   synthesis 1 min 32 s, floorplan 16 s, global placement 2 min 11 s,
   resizing 23 s, detailed placement 24 s, tree step 3 min 50 s,
   global route 3 min 48 s, detailed route 25 min 32 s, final report 2 min 12 s

The tree step started its hold repair at -60.7 ps, -27,593 ps in total, on
5,710 endpoints, as engine-grt-12 did, and global routing gave the same
373,234 um of wire. Detailed routing ended with **0 violations** after 8
passes (peak 22.0 GB):

.. code-block:: text

   12225, 1576, 1242, 53, 9, 5, 5, 0

engine-route-11, with the tree step before 4cb75d2, had 19,878 after its first
pass and 306 left after 2 h 19 min. On the routed parasitics the timing ECO
started at setup +54.95 ps at SS and hold +1.95 ps at FF (engine-route-11:
-119.09 ps and +1.43 ps).

Top scan_en tree, tried on trial views
--------------------------------------

Before the implementation views existed, a trial top in a scratch work folder
ran to global routing on views written from the engine's tree-step database
(``make VIEW_STAGE=4_cts engine-views``, copied aside), 3 threads. The tree
step (``flow/tdfe/place_post.tcl``) gave 286 leaf buffers for 4,979 sinks,
4 levels and 2 loads on the port's net. Shift mode at SS, from the port to the
engines' ``scan_en``:

.. code-block:: text

   after placement, ideal clocks:        +2.15 to +2.65 ns
   after global routing, propagated:     +1.55 to +1.84 ns
   (top-route-10, routed, old chain):    -1.9555 ns

with 0.94 ns from the port to engine 2 after placement (4.79 ns through the
old chain). The engine's setup arc in those trial views is 1.27 ns; in the
routed views it was 1.55 ns.

The top's finish repair, tried
------------------------------

A copy of ``flow/common/eco_fix.tcl`` that reads the trial top's global
routing with placement parasitics instead of a SPEF ran through at the top:
6 clock pins over 75 ps at SS got 4 buffers, 202 nets a halfway buffer, 2
hold endpoints 2 buffers, 208 cells in all.

Engine timing ECO (engine-eco-15)
---------------------------------

On 5 threads beside the top's build, from 10:53 to 13:05. Rounds 2 and 3
ran with ``flow/common/eco_fix.tcl`` of c30f6eb, whose new clock-slew setting
keeps the engine's 60 ps by default. Round 1 repaired
on the routed parasitics (24 slew violations, 13 hold buffers, 38 cells new,
resized or moved) and routed every signal net again from new guides (44,429
nets): 12094, 1892, 1279, 45, 3, 2, 2, 0 violations. On its extraction the
round's view gave setup +21.73 ps at SS and hold +11.30 ps at FF, and after
its LVT pass (7 cells) +55.81 ps and +11.30 ps. Round 2 added 11 hold
buffers (41 cells changed, the wires of 51 nets destroyed) and routed them:
964, 395, 388, 0. Round 3 started at +57.48 ps and +17.85 ps, changed one
cell, removed no supply via stack, gave no register a clock buffer of its
own, and routed: 226, 215, 215, 2, 0. The engine is routed with **0
violations** at every round, and the final views were written at 13:07.
engine-eco-14, on the tree step before 4cb75d2, ended with 113 violations
beside the east tap macro and -2.32 ps of setup at SS.

.. image:: pictures/engine-eco-15.png
   :alt: Engine after its timing ECO (engine-eco-15): macros outlined, standard cells grey

Top to global routing on the implementation views (top-route-11)
----------------------------------------------------------------

On 10 threads beside the ECO: synthesis 41 s (again, since the engine's
implementation LEF now existed), global placement 3 min 58 s, tree step
5 min 46 s, global route 9 min 32 s. The ``scan_en`` tree gave 283 leaf
buffers for 4,979 sinks, 4 levels and 2 loads on the port's net. The tree
step's hold repair found 4,943 endpoints and inserted 7,295 hold buffers,
ending at setup +60.03 ps and hold +20.00 ps. Global routing ended with 0
overflow and 481,053 um of wire (top-route-10: 483,377 um). Its repair
brought setup from -77.0 ps to +54.8 ps and then hold from -21.7 ps to
+20.0 ps with 681 hold buffers; on the global routes after it, setup was
-12.43 ps and hold +19.15 ps (top-route-10: +43.18 ps and +19.93 ps). The
path under 0 was not read before detailed routing started; the finish's
repair on the routed parasitics repairs setup to 0 ps. Engine clocks
against the facing top registers on the global routes: -16.3 to +13.6 ps at
SS, -36.8 to +17.5 ps at FF.

Top detailed routing
--------------------

From 11:22 to 12:54 on 10 threads (peak 17.8 GB), beside the ECO: **0
violations** after 7 passes, in 1 h 32 min (top-route-10: 3 h 57 min on 7
threads).

.. code-block:: text

   12758, 1889, 1368, 50, 1, 1, 0

Engine sign-off (engine-eco-15)
-------------------------------

``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 7
--record`` at d0f49b2 (the pending row's removal committed in 2a4cb97), beside
the top's finish, from 13:08 to 13:23, with the
engine's setup row removed from signoff/pending: **SIGNOFF PASS tdfe_engine:
28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults,
record.

.. code-block:: text

   setup/func/SS   +57.87 ps, u_history/window_active[29] to u_adder_tree/partial_rows[143]
   setup/func/TT   +205.4 ps; setup/func/FF +283.0 ps
   hold/func/FF    +17.92 ps, u_tap_memory/g_landing[1].slot[112] to the east tap macro's wd_in[240]
   hold/func/SS    +38.71 ps; hold/func/TT +32.13 ps
   setup/shift/SS  +2.9155 ns, scan_en to u_symbol_buffer/g_write[4].u_gate/u_cell/SE
   slew/func/SS    0 pins over; worst 0.2555 ns (at most 0.32)
   clock slew, TT  30.13 ps (at most 60), 0 of 4,878 pins over
   port skew, SS   clk_core 21.3 ps (at most 55.5), clk_fe 25.5 ps (at most 83.3)
   drop            VDD 0.833%, VSS 0.803% (at most 1%)
   power           60.11 mW on the workload at TT
   routing         0 violations, 0 opens, 0 shorts; drc, lvs pass
   coverage        727 of 727 lines, 302 of 302 branches
   mutants         93.3% of all (28 of 30), 95% of control (19 of 20)

Figures: die 222.102 x 123.39 um (27,405.2 um2), 6,080.7 um2 of cells,
304,684 um of wire, 38,282 cells after synthesis. Power and drop rest on the
SRAMs' typical-only views and are estimates. The mutant survivors are 10 and
14 of all (``u_sequencer.excluded[7]`` stuck at 0; the symbol buffer's
register-file read enable stuck at 1) and 94 of control
(``u_symbol_buffer.read_tag`` stuck at 1 as the condition of
``case (read_lane_tag)``). They were not analysed and have no test yet.

Top finish
----------

``make NUM_CORES=8 top-finish`` started at 13:08 and stopped in its
extraction's reader: ``eco_fix.tcl`` read the SPEF of the filled database,
whose macro clock buffers still had escaped names (STA-1670 at
``u_error_return/g_fifo\[0\]\.u_fifo/u_records/..._wclk_clock8186``), since
the final report's name fixes come later. The finish now runs those fixes
first (``flow/tdfe/finish_names.tcl``, ad09f7f: 16 names made legal), and
started again at 13:16.

On the extracted routing with the engine's final views, the repair round
started at setup +7.62 ps at SS and hold -6.63 ps, with 42 pins over the
320 ps slew limit at SS (worst u_register_port/_05813_/Y, 405.6 ps; most in
tap staging), the hold misses at the engines' ``sym_data`` inputs (worst
-25.3 ps at u_engine2/sym_data[16], before the margin). It gave 6 clock pins
over 75 ps at SS 5 buffers of their own (worst 145.9 ps, two clock gates of
the register port's symbol counters), resized 74 cells and added 58 buffers
for slew, a halfway buffer on 205 nets, and 118 hold buffers (122
endpoints): 460 cells new, resized or moved, and the wires of 428 nets
destroyed.

The repair round's first routing run went 7957 and 1221 violations in its
first two passes, 27 minutes each on 8 threads; 222 M1 spacings and 251 V5
cut spacings stood in both. It then stopped on a pin without access point
(``[ERROR DRT-1231] Pin u_tap_staging/g_engine\[1\].data\[59\]$_DFF_P_/SE
does not have access point``), 53 minutes in, and ``flow/eco_route.sh``
started it again with that pin's nets unrouted too, at 14:25.

Engine kit update (engine-kitupdate-3)
--------------------------------------

``make NUM_CORES=6 engine-kit-views`` from 13:28 to 14:03, beside the top's
finish, on a copy of engine-eco-15's database: 0 of the 29 banned cells in
the engine, so the swap changed nothing and the routing stood. With the
scaled rules (M1 to M4 capacitance +10%) the repair round started at setup
+36.39 ps at SS and hold +20.52 ps at FF, added 4 hold buffers (20 cells
changed, the wires of 24 nets destroyed) and routed them: 409, 189, 193, 0
violations. Then the final report, GDS, and the views and insertion delays
for the top's kit update.

Engine kit-update sign-off
--------------------------

``signoff run signoff/tdfe_engine_eco.toml --out
build/signoff/tdfe_engine-kitupdate -j 6 --record`` at 2a4cb97, from 14:04
to 14:22: **SIGNOFF FAIL tdfe_engine-kitupdate**, 28 passed, failed: goals.
Setup +36.09 ps at SS and hold +20.52 ps at FF with every corner extracted
by the scaled rules, data slew 255.8 ps, clock-pin slew 31.1 ps, drop
0.833%, DRC and LVS pass; 15 cells added, 5 resized, 0 moved, 138 nets
rerouted. The failed goal is utilization: 50.751% against at least 51.

Engine utilization
------------------

The own floorplan check on engine-eco-15's database (``make
CHECK_STAGE=6_final engine-check-floorplan``) fails the same target:

.. code-block:: text

   check_floorplan: FAIL utilization (50.75% for 52.0% within 1 point, routed: cells 6183,
     macros and partitions 7348, over 26664 um2; fill 12272 um2 left out)
   13 passed, 1 failed, 0 not run

The outline was sized for engine-eco-8's 6,500 um2 of routed cells. The
repaired tree step needs 5,494 hold cells instead of 12,235, so the cells
now take 6,183 um2, and the 26,664 um2 core gives 50.75%. The locked die
area allows 27,230 to 27,510 um2, and 52% of these cells and macros would
need a core of about 26,020 um2, a die of about 26,740 um2. The smallest
die within the lock at 1.8:1 within 0.5% on the site grid is 447 rows by
4,065 sites: a 219.51 x 120.69 um core in a 221.67 x 122.85 um die,
27,232.2 um2 at 1.8044:1, which gives 51.07% with today's cells.

Two trial outlines for the utilization
--------------------------------------

Each in a scratch work folder from engine-route-12's netlist, to global
routing on 7 threads, with ``DIE_AREA`` and ``CORE_AREA`` given on ORFS's
command line; the utilization is the own floorplan check's on the global
routing (the one-point window applies only once routed):

.. list-table::
   :header-rows: 1

   * - Outline
     - Core
     - Utilization at global routing
     - Global routing
   * - smallest die in the lock: 221.67 x 122.85 um (27,232.2 um2, 1.8044:1),
       1.08 um margins
     - 219.51 x 120.69 um, 26,493 um2
     - 51.03% (cells 6,172 um2)
     - 0 overflow, 373,756 um; setup +61.72 ps, hold +28.05 ps
   * - today's die, 222.102 x 123.39 um, margins 2.106 / 2.052 um in x and
       1.89 / 2.16 um in y (``CORE_AREA = 2.106 1.89 220.05 121.23``)
     - 217.944 x 119.34 um (4,036 sites, 442 rows), 26,009 um2
     - 51.93% (cells 6,158 um2)
     - 0 overflow, 367,702 um; setup +60.61 ps, hold +19.11 ps

The second keeps the engine's die, pins and abstract, so the top's floorplan
and the limits' die areas stand, and it meets 52% within a point with room;
the first leaves 0.03 to 0.07 points above the window's floor. Not yet
checked for the second: the engine's M6 supply straps, which pdngen offsets
from the core's corner and which the top's grid and the engine's feed points
(``signoff/tdfe_engine.feeds.toml``, written by ``make feeds``) use; those
move by 1.026 um unless the strap offset moves with the core.

At the landing
--------------

The top's finish was still in the repair round's second routing run (pass 1
at 80% with 5,736 violations at 14:53), and the landing stopped it. No top
sign-off ran on top-route-11.
