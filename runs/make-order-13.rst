Rebuild in make's new order (engine-route-10, engine-eco-13, top-route-9)
========================================================================

RTL a3722d5. The build folder of the earlier runs was gone, so both levels
were built again from RTL in an empty one (a link to a new folder under
/var/cache), on 2026-12-23 and 24.

Changes to make's order, made while the engine's first stages ran:

- e6cb7fa: the top is built on the engine's implementation views, written
  from the engine's routed database before its timing ECO
  (``make engine-impl-views``, ``build/flow/tdfe_engine/views_impl``). The
  top's build runs beside the ECO; its finish waits for the final views and
  merges the ECO's layout. ``make signoff`` runs the two side by side, each
  with half of ``NUM_CORES``. Review case F4.
- the timing ECO in three make stages (``eco1``, ``eco2``, ``eco``), each
  saving its database (``eco_round1.odb`` with its SPEF, ``eco_round2.odb``
  with the router's report), so that a stop or a change restarts from its
  round. The ECO of this run was stopped 8 minutes into its first routing
  for this change and started again.
- round 3 removes the supply via stack to which a net of round 2's routing
  kept a spacing violation (``flow/common/supply_vias.tcl``).

Commands: ``make NUM_CORES=15 engine-finish``, then ``make NUM_CORES=15
engine-views`` beside ``nice -n 5 make NUM_CORES=8 top-route``.

Engine to GDS (engine-route-10)
-------------------------------

From 20:48 to 23:23 (2 h 35 min). Every figure repeats engine-route-9
(runs/engine-route-8.rst): the same violations at every detailed-routing
iteration (17,202, 4,470, ... 12, 8) and the same 8 left beside the east tap
macro's pins; setup -47.42 ps at SS and hold +10.66 ps at FF on the routed
parasitics at the start of the ECO. Detailed routing took 1 h 52 min
(12 h 07 min of CPU, peak 22.7 GB), against 1 h 17 min for engine-route-9.

.. code-block:: text

   synthesis 2 min 50 s, floorplan 1 min 16 s, placement 6 min 54 s,
   tree step 8 min, global route 18 min, detailed route 1 h 52 min,
   fill and final report 4 min 35 s

Timing ECO (engine-eco-13)
--------------------------

Round 1 (``eco1``) repeats engine-eco-10's: 73 new, resized or moved cells,
every signal net routed again (16,464 violations at the first pass, 16 at
the 15th; 1 h 30 min, peak 24.3 GB, beside the top's build), -80.10 ps of
setup on the new routing, and after the LVT pass (46 cells) -3.99 ps at SS
and +16.90 ps of hold at FF in the round's own view.

Round 2 (``eco2``) repaired as engine-eco-11's did: 54 slew misses, 48
buffers in 53 nets, 2 cells resized, one net buffered halfway; 51 cells new,
resized or moved, wires of 51 of 100 nets destroyed. The names of its new
buffers and nets are now the net's base name (49e5f28).

Supply via stacks, tried on engine-route-10
-------------------------------------------

``remove_supply_stacks`` run in a scratch session on a copy of
engine-route-10's routed database with its router report
(``5_route_drc.rpt``, 8 violations) found the 4 violations between a supply
and a signal net and removed a stack for each, 4 shapes apiece (the V2, V3
and V4 vias and the M3 pad):

.. code-block:: text

   supply_vias: VDD stack at (98.772, 23.490) um removed (4 shapes), beside window\[94\] (Metal Spacing on M3)
   supply_vias: VDD stack at (104.172, 27.270) um removed (4 shapes), beside u_tap_memory/g_macro\[1\].u_sram/net6128 (Metal Spacing on M3)
   supply_vias: VDD stack at (104.172, 27.810) um removed (4 shapes), beside u_tap_memory/g_macro\[1\].u_sram/net13799 (Metal Spacing on M3)
   supply_vias: VSS stack at (103.980, 29.160) um removed (4 shapes), beside u_tap_memory/g_landing\[3\].slot\[109\] (Metal Spacing on M3)

Only the M5 strap was left within 1 um of the second spot. A report naming
a net that the database lacks stopped it with ``supply_vias: net
no_such_net of /tmp/bad_drc.rpt not found``. The routing after a removal
and the drop with the stacks gone have not been run yet.

Top on the implementation views (top-route-9)
---------------------------------------------

The top's build started at 23:24, after the implementation views (the
engine's insertion delays at the port registers, for example clk_core at SS
on the cfg interface: 263.6 to 324.1 ps, mean 287.2). Global routing, 0
overflow after extra iterations:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 485799 um
   worst slack max 47.74
   worst slack min 19.69

Setup +47.7 ps and hold +19.7 ps at global routing, against +38.0 and
+16.0 ps for top-route-8 on engine-eco-11's views. Stage times, with 8
threads at a lower priority beside the ECO: placement 28 min, tree step
23 min, global route 13 min. Detailed routing started at 00:45.

Stopped at the landing
----------------------

At 02:40 the session's time ran out and both runs were stopped by the
landing:

- The ECO's round 2 routing: run 1 stopped on DRT-1231 at
  ``u_head/samples\[4\]$_SDFF_PN1_/D``, as at engine-eco-10 and 11, and the
  script listed the pin; run 2 had reached 17 violations at its 8th pass
  (2,003, 488, 423, 37, 31, 26, 17, 17), as engine-eco-11's run 2 had.
  ``eco1.done`` and ``eco_round1.odb`` stand in the build folder; round 2
  starts again from them.
- The top's detailed routing: 13,794 violations after its first pass
  (1 h 03 min, peak 15.8 GB at 8 threads), second pass under way.

Continued on 2026-12-24
-----------------------

The build folder survived the landing, so make resumed in the next session
from the saved stages: ``make NUM_CORES=15 engine-views`` from ``eco1.done``
and ``eco_round1.odb``, beside ``nice -n 5 make NUM_CORES=8 top-route``.
Before the top's detailed routing, make ran the top's netlist stage again:
its key had been written before the implementation views existed, and it
now hashes them. The netlist came out the same, so the synthesis key did not
change and no later stage ran again.

Round 2 (``eco2``, 03:01 to 04:36). Run 1 of the routing stopped on DRT-1231
at ``u_head/samples\[4\]$_SDFF_PN1_/D`` after two passes, as in every build
at this outline; the script listed the pin and run 2 routed with 5 more nets
unrouted. Router violations by pass in run 2:

.. code-block:: text

   2003, 488, 423, 37, 31, 26, 17, 17, 1, 1, 1, 1, 1

The one left is the M3 spacing between VSS and
``u_tap_memory/g_macro\[1\].u_sram/net13410`` at (104.03, 27.00) um, the
violation of engine-eco-11 and 12.

Round 3 (``eco``, 04:36 to 05:25) on the second round's routing: setup
-11.66 ps and hold +16.48 ps before its repair; 4 buffers in 11 slew nets,
2 setup endpoints repaired to 10 ps in the round's view, no hold miss; 6
cells new, resized or moved, and the net with the violation unrouted too.
``remove_supply_stacks`` removed the stack beside it:

.. code-block:: text

   supply_vias: VSS stack at (103.980, 27.000) um removed (4 shapes), beside u_tap_memory/g_macro\[1\].u_sram/net13410 (Metal Spacing on M3)

Its routing, in one run: 477, 229, 226, 2, 1, 1, 0 violations. The routed
engine has no router violation for the first time at this outline. Views
and insertion delays from 05:25 to 05:34.

Engine sign-off, engine-eco-13
------------------------------

``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 6
--record`` at 97718b0, beside the top's routing, in 36 min: SIGNOFF FAIL
with 25 groups passing. routing and electrical failed only because their
pending rows had nothing left under them (router violations 0, data slew
within its limit at every corner), and slack was OPEN:

.. code-block:: text

   fail setup/func/SS: -0.002483 ns (at least 0), u_history/window_active[28]$_SDFF_PP1_/QN to u_adder_tree/partial_rows[117]$_DFF_P_/D; 1 of 11253 endpoints miss, by 0.002483 ns in all
   hold/func/FF: 0.016224 ns, u_tap_memory/g_landing[2].slot[91]$_DFF_P_/QN to u_tap_memory/g_macro[1].u_sram/u_macro/wd_in[91]
   slew/func/SS: 0 pins over; worst g_unit[26].u_tap_unit/_052_/B 0.287 ns (at most 0.32)
   slew/func/TT (clocks): 31.175 ps (at most 60); 0 of 4878 pins over
   port_skew/func/SS/clk_core: 0.044082 ns (at most 0.05555); clk_fe 0.02195 ns (at most 0.0833)
   drop/VDD: 0.83371 % (at most 1); drop/VSS: 0.80329 %
   total: 60.71 mW on the run test=workload, mode func, corner TT
   drc: 0 violations; lvs, equiv, gatesim, bench, coverage, mutants (93.3 % / 95 %) pass

Figures: die 222.102 x 123.39 um (27,405 um2), utilization 52.21%, 50,785
placed cells, 348,217 um of wire. Power and drop rest on the SRAMs'
typical-only views and are estimates.

The two rows are removed from signoff/pending, and the setup row now
quotes this run. The worst path is the one of engine-eco-12: window
register 28 fans out to 12 loads through one BUFx6f (42.7 fF), the AND gate
of tap unit 28 then sees 150.7 ps of wire and cell delay, and the tap
unit's output crosses to the adder tree's first stage through five wire
buffers (wire17227 to wire17231, 0.22 ns). Each ECO round repairs it in its
own view, and the routing of the nets that the round changed takes about
14 ps back. The cause is the distance between the tap units and the adder
tree, which only a new placement of the engine moves.

The engine's sign-off was run again at 12a64d2 with the two rows removed
(same command, 42 min at a lower priority beside two routings): SIGNOFF
OPEN tdfe_engine, 27 passed, open: slack (the setup row above). Its figures
are in runs/signoff.csv.

The top's detailed routing, stopped
-----------------------------------

The top's routing (8 threads at a lower priority beside the engine's
rounds, then beside the kit update and the engine's second sign-off) took
1 h 45 min for its first pass (13,794 violations) and 1 h 42 min for its
second (2,078). At 06:35, in its third pass, available memory fell under
1.5 GB, with the kit update's routing (18 GB), the top's (16.8 GB peak) and
the engine's second sign-off running together, and the memory watch stopped
the top's routing, as it was written to do, so that the engine's runs were
spared:

.. code-block:: text

   Thu Dec 24 06:35:38 UTC 2026 avail 1348200 kB, stopping top DRT 28451
   Command terminated by signal 15
   Elapsed time: 3:27:50[h:]min:sec. CPU time: user 57531.82 sys 958.05 (469%). Peak memory: 16810232KB.

The cause is the third run started beside two routings; no more than one
detailed routing and one other run go side by side from here. The routing
was started again at 07:07 from the saved global route, on 15 threads.

The top's routing started again at 07:07 on 15 threads took 40 min for its
first pass, again with 13,794 violations, and was in its second pass (6,692
violations at 60%) when the session's time ran out; the landing stopped it.
The next session starts it again from the saved global route.

CI on a fresh clone at f214fe1 with an empty HOME, beside that routing:
``11 passed, 0 failed`` in about 26 minutes.
