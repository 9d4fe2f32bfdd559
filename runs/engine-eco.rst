Engine timing ECO on the sixth routing
======================================

The ECO stage (``make engine-eco``, flow/common/eco.tcl) repairs the routed
engine on its routed parasitics, legalizes only the new and resized cells,
and routes the block again. Its input is the sixth routing
(runs/engine-route-5.rst, engine-route-6, RTL a3722d5), whose detailed
routing stopped at its 15th iteration with 2 violations and whose final
stage wrote the GDS.

Third run (engine-eco-3): stopped in global routing
---------------------------------------------------

``make NUM_CORES=11 engine-eco`` at 478e84d, 2026-12-22, beside the top's
build on 4 threads. The repair on the routed parasitics, from setup
+42.61 ps and hold +18.10 ps (flow's view, slow and fast corners loaded with
one SPEF each):

.. code-block:: text

   repair_design   52 slew misses: 43 buffers in 49 nets, 10 resized
   repair_timing   16 endpoints under the 50 ps setup margin, 8 resized
                   (3 up, 5 Vt), 1 pin swap; worst 47.98 ps
   hold            no endpoint under the 15 ps margin
   legalization    60 new, resized or moved cells

The stage then destroyed the wires of 50,994 signal nets and closed the
incremental global route, which then held every net as dirty. It spent over
30 minutes single-threaded in FastRoute's maze routing (a debugger's stack
showed ``mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) without an
end in sight, where the routing stage's full global route of the same block
takes 2 min 28 s. The run was stopped. Since c36c414 the incremental route
closes on the repaired nets alone, before the wires are destroyed, and a
full global route with the stage's arguments gives the guides.

Fourth run (engine-eco-4)
-------------------------

``make NUM_CORES=11 engine-eco`` at c36c414, beside the top's build (4
threads, then 10 in its detailed routing). The repair repeated the third
run's figures exactly (60 changed cells). Then:

.. code-block:: text

   wires destroyed        50,891 signal nets
   global route           0 overflow, 411,080 um, 2 min 00 s
   detailed route
     iteration    0      1     2    3    4   5   6
     violations 14,780 3,286 2,372 194  132  58   0
   elapsed / CPU          1 h 38 min / 11 h 36 min, peak 22.0 GB
   antennas               0 nets, 0 pins
   final report and GDS   5 min 13 s

The block routed clean at its 6th iteration, where the sixth routing's
router, from the routing stage's guides, had stopped at 2 violations. The
router ran beside the top's detailed routing on 10 threads, so its time is
not comparable with the routing stage's 1 h 22 min alone.

.. image:: pictures/engine-eco-4.png

The views (``make engine-views``, one corner a session) written from the
ECO's database keep every pin of the sixth routing's views. The abstract's
cell obstructions on the implant layers and M1 to M6 start at 0.103 um from
the bottom edge, against 0.139 um before.

Sign-off of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 4
--record`` at c36c414. The run was stopped after 33 minutes, in its drc,
rtl, gatesim and mutants groups, once its timing groups had shown the cause
below; it recorded nothing. Groups that had ended:

.. code-block:: text

   PASS   lock placement size structure grid design equiv lvs parasitics
          corners crossings power macros constrained exceptions sdc routing
          bench ir coverage
   FAIL   slack       setup at SS -47.9 ps, 2 of 11,253 endpoints
   FAIL   electrical  slew at SS 0.624 ns on 47 pins, at TT 0.403 ns on 22;
                      capacitance 26.2 fF (at most 23.04) on 6 pins
   OPEN   clocks      slew at TT 62.7 ps on 1 of 4,878 clock pins
                      (u_tap_memory/g_landing[2].slot[51])

The macro clock buffers took the clock-pin slew from 100.9 ps on 21 pins
(engine-route-4) to 62.7 ps on one landing-bank register. Every data slew
and capacitance miss but one lies in the context memory, on the nets of
buffers that the ECO's repair_design had added (wire17767 to wire17796 and
load_slew17792), each an HB1xp67. The setup miss runs through one of them:

.. code-block:: text

   u_context_memory/place4201/Y   BUFx2     3.96 fF  0.036 ns  0.048 ns
   u_context_memory/wire17769/Y   HB1xp67  23.37 fF  0.546 ns  0.251 ns
   u_context_memory/_2538_/Y      AND3x1    9.28 fF  0.152 ns  0.216 ns
   .../g_macro[0].u_sram/u_macro/wd_in[210]                      -47.9 ps

The flow bars every '*xp*' cell (DONT_USE_CELLS), but its stages apply that
with set_dont_use themselves, and the ECO script did not. Since 28d7154 it
does. One pin outside the context memory missed as well:
g_unit[28].u_tap_unit/_078_/A at 0.3226 ns at SS, on a net that the ECO did
not touch and that the new routing laid differently.

Fifth run (engine-eco-5)
------------------------

``make NUM_CORES=8 engine-eco`` at 28d7154, beside the top's detailed
routing on 10 threads. With the don't-use list applied the repair gave:

.. code-block:: text

   repair_design   52 slew misses: 44 buffers in 50 nets, 9 resized
   repair_timing   16 endpoints under the 50 ps setup margin, 9 resized
                   (4 up, 5 Vt), 1 pin swap
   hold            no endpoint under the 15 ps margin
   legalization    60 new, resized or moved cells
   wires destroyed 50,919 signal nets
   global route    0 overflow, 2 min 23 s
   detailed route
     iteration    0      1     2    3   4   5   6   7   8   9  10 11 12
     violations 14,662 3,109 2,345 159  55  46  29  17  13  13   3  3  0
   elapsed / CPU   2 h 10 min / 12 h 02 min, peak 20.4 GB
   antennas        0 nets, 0 pins

A count of the routed database's masters finds no cell of the barred '*xp*'
pattern (probe on 6_final.odb, tap, fill and decap cells aside).

Sign-off of the fifth run, at 28d7154 (``signoff run
signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 6 --record``),
beside the views and the top's routing. Groups that had ended when this
record was written, 25 minutes in (drc, rtl, gatesim, mutants, ir and the
record were still running and end with the session):

.. code-block:: text

   PASS   lock placement size structure grid design crossings lvs equiv
          parasitics corners macros routing coverage constrained
          exceptions sdc power bench
   OPEN   clocks      slew at TT 69.1 ps on 2 of 4,878 clock pins
                      (u_tap_memory/g_landing[2].slot[51], as on engine-eco-4)
   FAIL   slack       setup at SS -19.0 ps, 7 of 11,253 endpoints (-79.2 ps
                      in all), u_adder_tree/tail[9] to u_head/base[22];
                      hold +36.8 ps at SS, +23.0 at TT, +8.1 at FF
   OPEN   electrical  slew at SS 0.5685 ns on 16 pins, at TT 0.488 ns on 7,
                      at FF 0.451 ns on 6, all in the context memory
                      (u_context_memory/_2868_/A2, then _2802_/A2);
                      capacitance passes

No pin is on an '*xp*' cell now, and the capacitance misses are gone. The
slews and the setup miss lie on nets that the repair did not touch and the
full reroute laid out again: the setup path's u_adder_tree/_0666_ (INVx1)
drives 20.96 fF with 0.336 ns of slew into the head. The ECO's repair sees
the old routing, and the reroute of every net makes new long nets of its own
in the context memory and beside it: 47, then 16 slew pins, and setup from
+48.0 ps on the repair's view to -19.0 ps. A second repair on the new
routing, or a pre-route repair with a wire-length bound that keeps such
nets short, is the next step; neither has been run.

Complete sign-off of the fifth run
----------------------------------

The sign-off was run again from the start on the same database, at f29916a
(``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 6
--record``, 33 min, beside the top's build on 9 threads). It ended:

.. code-block:: text

   SIGNOFF OPEN tdfe_engine (not signed off): 24 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

   PASS   lock placement size structure grid design equiv crossings lvs
          parasitics corners macros routing bench coverage constrained
          exceptions sdc power rtl ir gatesim drc mutants
   OPEN   slack       setup at SS -19.0 ps, 7 of 11,253 endpoints, as above;
                      hold +36.8 ps at SS, +23.0 at TT, +8.06 at FF;
                      setup +223.4 ps at TT, +293.5 at FF; shift mode
                      setup +4.27 ns at SS
   OPEN   clocks      slew at TT 69.1 ps on 2 of 4,878 clock pins, as above
   OPEN   electrical  slew on 16 pins at SS, 7 at TT, 6 at FF, as above

   power        60.55 mW at TT on the workload (46.71 mW macros, 2.69 mW
                clock)
   ir           0.69% (4.83 mV) worst drop
   drc          0 violations (24,525 stock markers, as before)
   mutants      93.3% of all, 95% of control
   coverage     100% lines, 100% branches
   port skew    29.9 ps worst; clock arrival at SS 285.8 ps clk_core,
                169.4 ps clk_fe
   wire         339,519 um, 483,379 vias, 60.92 pF

Every miss is one that the rows of signoff/pending give, and the rows name
this run.

Rebuild on a new machine (engine-route-7)
-----------------------------------------

The machine was replaced before this run, and the build folder came back
empty. ``make NUM_CORES=15 engine-finish`` at 934ad37 (flow as at
28d7154 for every stage up to the finish) rebuilt the engine from RTL in
44 minutes, alone on the machine: 147 hold buffers at global routing, as on
the sixth routing, and detailed routing 14,465, 3,098, 2,430, 259, 86, 74,
12, 12, then 2 violations to its 15th iteration (26 min 30 s, 4 h 33 min
CPU, peak 21.9 GB), the sixth routing's counts exactly. The ECO's repair on
this database, run as a probe without its reroute, gave the fifth run's
counts exactly (44 buffers in 50 nets, 9 resized, 16 setup endpoints under
the margin, 9 resized), from setup +42.6 ps and hold +18.1 ps on its SPEF.

Sixth run (engine-eco-6)
------------------------

``make NUM_CORES=15 engine-eco`` at 4058d8d, with three changes:

- repair_design to half the slew and load limits (the flow's margin is a
  fifth): 639 slew and 5 load misses, 805 buffers in 503 nets, 232 resized;
- a buffer halfway between the tree buffer and any clock sink with over
  48 ps of slew at SS on the routed parasitics (14 pins on 3 nets, among
  them u_adder_tree/tail[17] at 74.0 ps and the landing-bank register of
  the fifth run's clock-slew miss at 69.7 ps);
- after the reroute, an extraction of the new routing and a pass that swaps
  RVT cells to LVT (same footprint and pins in the kit's LEF, the threshold
  implant aside, so the routing stands) on drivers of slews over 304 ps and
  on paths under 15 ps of setup, leaving a cell whose output has under
  20 ps of hold slack.

.. code-block:: text

   legalization    1,048 new, resized or moved cells
   detailed route  14,673  3,206  2,451  203  63  2  2  10  0   (23 min 25 s)
   new routing     setup -90.3 ps, hold -25.5 ps (flow's STA, RCX)
   Vt pass         12 slew drivers, then 23, 7, 4, 3, 1 and 0 path cells
   after the pass  setup -27.1 ps at SS (2 endpoints), hold -25.4 ps at FF
                   (13 endpoints, u_tap_memory/g_macro[1] wd_in pins)
                   slew 545.7 ps on 14 pins (u_adder_tree/u_first and the
                   context memory); clock-pin slew at most 64.4 ps at SS

The wider repair made things worse: its 805 buffers drive new nets that the
repair timed without parasitics (the ECO has the routed SPEF only for nets
that existed, EST-0027), and the new routing gave them their real load. The
hold miss lies on a landing-bank register into an SRAM's write data, whose
clock reaches the SRAM 90 ps after the register; the repair had found no
hold path under 15 ps before the reroute. No sign-off ran on this run; its
figures are the flow's own STA on the final database with the final
report's SPEF (a probe). 73c9267 goes back to the fifth run's repair before
the reroute and keeps the Vt pass, to 25 ps of setup.

Seventh run (engine-eco-7)
--------------------------

``make NUM_CORES=15 engine-eco`` at 73c9267: the fifth run's repair before
the reroute, then the LVT swap pass on the new routing to 25 ps of setup.
The repair and the routing repeat the fifth run's exactly (60 changed cells;
14,662, 3,109, 2,345, 159, 55, 46, 29, 17, 13, 13, 3, 3, then 0 violations,
24 min 37 s on 15 threads), and so does the new routing's timing before the
pass (setup -19.00 ps at SS, hold +8.06 ps at FF, the fifth run's sign-off
figures).

.. code-block:: text

   Vt pass         13 slew drivers, then 15 path cells in one round; 28 in all
   after the pass  setup +44.72 ps at SS, hold +8.06 ps (flow's STA, RCX)
                   slew over 320 ps on 7 pins, 523.2 ps worst
                   (u_context_memory/_2868_/A2, as on the fifth run)

The swaps move no wire, so the pass repairs setup on the routing that
sign-off sees. The seven slews lie on nets that run 1.6 times the limit and
more, beyond what a change of threshold gives.

Its sign-off (``signoff run signoff/tdfe_engine.toml --out
build/signoff/tdfe_engine -j 8 --record``, stopped after 12 minutes once the
cause was plain) failed routing (5 of 19: 15,048 M2 minimum-area markers,
3,706 M3 corner spacings and more), drc (2 of 9: 17,632 V1 enclosures by
M2, 1,725 M3 corner spacings) and lvs (6 wires of the database missing from
the GDS); slack, clocks and electrical gave the figures above (clock-pin
slew 69.068 ps at TT on 2 pins, as on the fifth run; setup +44.7 ps at SS,
so slack failed only on the pending row of the fifth run's setup miss, now
removed). The cause: the pass
ran OpenRCX's extract_parasitics in the ECO's own session, and OpenRCX
rewrites the wires that it reads. A probe wrote the routed engine's DEF
before and after an extraction: 1,175,733 lines, then 415,704. The flow's
final report writes its database before it extracts. Since 440ccd2 the
extraction (flow/common/eco_extract.tcl) runs in a session that writes no
database, and the pass (flow/common/eco_vt.tcl) reads the ECO's database
and that SPEF in a session of its own; a probe of the two on the sixth
routing's database changed 15 masters in its DEF and no other line. The
seventh run's sign-off was stopped and its figures are not recorded in
runs/signoff.csv beyond what --record had written.

Eighth run (engine-eco-8)
-------------------------

``make NUM_CORES=15 engine-eco`` at 440ccd2, then ``make NUM_CORES=6
engine-views``: the seventh run's repair, routing and LVT pass, with the
extraction and the pass in sessions of their own. Repair, routing and the
pass repeat the seventh run's figures exactly (28 cells swapped to LVT;
setup -19.00 ps before the pass and +44.72 ps after it, hold +8.06 ps, in
the flow's STA). Stage and views took 33 minutes. Picture:
runs/pictures/engine-eco-8.png.

Complete sign-off at 440ccd2 (``signoff run signoff/tdfe_engine.toml --out
build/signoff/tdfe_engine -j 8 --record``, 12 minutes, beside the top's
flow on 6 threads):

.. code-block:: text

   SIGNOFF OPEN tdfe_engine (not signed off): 25 passed; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

   PASS   lock placement size structure grid design crossings equiv
          parasitics corners slack macros lvs routing bench coverage power
          gatesim rtl exceptions constrained sdc ir drc mutants
   OPEN   clocks      slew at TT 69.068 ps on 2 of 4,878 clock pins
                      (u_tap_memory/g_landing[2].slot[51], as on the fifth run)
   OPEN   electrical  slew at SS 0.5232 ns on 7 pins, at TT 0.469 ns on 7,
                      at FF 0.4418 ns on 6 (u_context_memory/_2868_/A2,
                      then _2802_/A2)

   slack        setup +44.7 ps at SS, +223.4 at TT, +293.5 at FF;
                hold +36.8 ps at SS, +23.0 at TT, +8.06 at FF;
                shift mode setup +4.27 ns at SS
   power        60.56 mW at TT on the workload
   ir           0.679% VDD, 0.690% VSS (4.83 mV at u_history's register file)
   drc          0 violations (24,525 stock markers in 16 rules, as before)
   mutants      93.3% of all (28 of 30), 95% of control (19 of 20)
   coverage     100% lines, 100% branches
   wire         339,519 um

Setup meets sign-off now, 5.3 ps short of the 50 ps freeze margin; hold at
FF stays 1.9 ps short of its 10 ps freeze margin. The clock-pin and data
slews stay open (signoff/pending).

Cause of the clock-pin slew miss
--------------------------------

A probe on engine-eco-8's final database and SPEF reads the leaf of
u_tap_memory/g_landing[2].slot[51]: its driver is the tree step's far-sink
buffer (``..._far_buffer5302``, BUFx8) at (140.56, 31.46) um, with five
registers. Four stand within 1.3 to 4.7 um of it at 41.4 ps of slew at SS;
slot[51] stands at (101.62, 36.32) um, 43.8 um away, at 77.0 ps.
buffer_far_sinks (flow/common/clock_sinks.tcl) gives all far sinks of a net
one buffer at their centroid, so a far group that is itself scattered keeps
a long leg. Grouping the far sinks by place before buffering them is the
next step; it changes the tree step, so the engine is then routed again from
there.

Grouped far sinks, trial
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's tree step was run again in a work folder of its own, with far
sinks given one buffer per group (the farthest sink left takes every other
within 10 um of it; 153 pins in 62 groups, against 52 buffers before), then
global and detailed
routing. The ECO stage after it was stopped unfinished for time. Clock-pin
slew at TT on the base variant's final database, with the flow's own SPEF,
against the same figures on engine-route-7's base variant:

.. code-block:: text

   engine-route-7   66.7 ps u_adder_tree/tail[17]    61.6 ps g_landing[2].slot[51]   2 of 4,934 over 60 ps
   trial           108.0 ps g_landing[3].slot[126]   63.4 ps u_adder_tree/tail[17]   2 of 4,934 over 60 ps

slot[51] is mended, but slot[126], 17 um from its tree buffer and so not a
far sink, reached 108 ps on the new routing, and u_adder_tree/tail[17] stays
over the limit in both. Grouping alone does not close the engine's clock
slew, so the flow keeps one buffer a net.

Both registers left over the limit stand 17 to 18 um from their tree buffer,
under the 20 um at which the tree step gives a sink its own buffer, among
the macros west of the middle: u_adder_tree/tail[17] is 17.6 um from
clkbuf_leaf_102_clk_core_regs, whose other 11 registers lie within 3 um of
it, and slot[126] 17.1 um from its buffer. A lower distance for far sinks,
with the grouping, is the next trial.

Second ECO round on the new routing, trials
-------------------------------------------

The first round repairs on the routing it is given and then routes every
signal net again, and the new routing makes the misses it leaves. A second
round (``flow/common/eco_fix.tcl``) repairs on the new routing's extracted
parasitics and routes only what it changes, so that every other wire
stands. It reads the first round's database after the LVT pass and the
SPEF that eco_extract.tcl wrote from the same wires, and then:

- gives each register clock pin over 60 ps of slew at SS a BUFx4 at its own
  place, fed from its net (with any pin of the same net within 5 um);
- runs repair_design, which found 48 slew misses under the flow's 20%
  margin and inserted 39 buffers;
- repairs setup to 0 ps and hold to 15 ps (25 hold buffers);
- legalizes the new and resized cells alone, destroys the wires of every
  net on a new, resized or moved cell, closes the incremental global route
  and runs detailed routing.

First trial (engine-ecofix-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of engine-eco-8's database after its LVT pass, in a work folder of
its own, on 4 threads beside other runs: 67 new, resized or moved cells, the
wires of 68 nets destroyed and 134 nets routed, with 1,760, 512, 450, 24, 16,
16, then 0 violations (1 h 08 min, 2 h 58 min CPU, peak 18.5 GB; the router
still works through the whole block). The final report and GDS steps then
ran as in the stage. Sign-off on it (``signoff run signoff/tdfe_engine.toml
-D work=... --out build/signoff/engine-ecofix -j 4``, no ``--record``):

.. code-block:: text

   SIGNOFF FAIL tdfe_engine (not signed off): 26 passed; failed: clocks;
   open: electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults

   FAIL   clocks      only the pending row: clock-pin slew now passes
                      (39.9 ps worst at TT), so the row must go
   OPEN   electrical  slew at SS 0.4348 ns on 2 pins, at TT 0.3899, at FF
                      0.371 (u_adder_tree/u_first/_06936_/A and _06896_/C)

   slack        setup +54.5 ps at SS, +222.8 at TT, +293.3 at FF;
                hold +35.0 ps at SS, +29.6 at TT, +14.8 at FF
   power        60.55 mW at TT on the workload
   ir           0.69% worst drop
   drc          0 violations (24,457 stock markers)
   routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants: pass

Setup and hold now meet the freeze margins (50 ps and 10 ps). The two pins
left share one net: u_adder_tree/u_first/_00805_, a MAJx2 whose two sinks
stand 51 um away on a wire that routing laid much longer. repair_design
sizes its buffering by each net's Steiner estimate on wire-load models
(EST-0027: the session has no estimated parasitics), and it only resized
that net's driver, from 0.452 to 0.435 ns. So the round now ends its slew
repair with buffer_slow_nets: any net whose sinks still read over 288 ps at
SS gets a BUFx4 halfway between its driver and their centre.

Second trial (engine-ecofix-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/eco_fix.tcl`` as committed in af402c9 (its header comment
aside), with buffer_slow_nets, on another copy of the same database (the LVT
pass's output of engine-eco-8, whose counts and figures engine-eco-9
repeats), in a
work folder of its own on 8 threads. The same 2 clock buffers, 39 repair
buffers and 25 hold buffers as the first trial, and 7 nets given a halfway
buffer, among them the MAJx2's net and two that repair_design had just made;
74 new, resized or moved cells, the wires of 72 nets destroyed, 145 nets
routed: 1,673, 509, 470, 10, 1, 1, then 0 violations (22 min, 2 h 41 min
CPU, peak 20.4 GB). A first start of the same run was stopped in its second
iteration by the watch on free memory, while the top's sign-off ran beside
it. The final report and GDS steps then ran as in the stage.

Sign-off with the committed pending list (``signoff run
signoff/tdfe_engine.toml -D work=... --out build/signoff/engine-ecofix2 -j
8``, no ``--record``):

.. code-block:: text

   SIGNOFF FAIL tdfe_engine (not signed off): 26 passed; failed: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults

   FAIL   clocks      only the pending row: 40.1 ps worst at TT, 0 of 4,878 over
   FAIL   electrical  only the pending row: 0 pins over; worst slew 0.2838 ns
                      at SS (u_tap_memory/g_landing[0].slot[113]/D)

   slack        setup +57.7 ps at SS, +223.1 at TT, +293.3 at FF;
                hold +34.1 ps at SS, +29.6 at TT, +14.2 at FF;
                shift mode setup +4.27 ns at SS
   power        60.55 mW at TT on the workload
   ir           0.69% worst drop
   drc          0 violations (24,511 stock markers)
   port skew    30.1 ps worst
   cells        49,973 placed, 6,404.4 um2, 53.8%
   routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants: pass

Nothing fails but the two engine rows of signoff/pending, which describe
the committed flow's engine-eco-9. The same sign-off in a scratch clone of
the repository whose pending list leaves out those two rows (``--out`` in
that clone's build folder, -j 6, beside the first) ends:

.. code-block:: text

   SIGNOFF PASS tdfe_engine: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults

(lock is N/A there, since the clone stands outside the project's folder, as
in CI.) Setup and hold meet the freeze margins
(50 ps and 10 ps). The round is not yet called by the ECO stage: with it,
the engine's views change, and the top must then be built and signed off
again on them.
