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
