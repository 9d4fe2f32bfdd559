New layout on the repaired RTL (engine-route-11)
================================================

RTL f2666b9: the crossings' state synchronizers clear with their own side's
link reset, and tap staging takes no word in the link reset. Constraints:
shift mode times ``scan_en`` (f2666b9), the flow times its hold in the
functional mode, and the engine's views keep its arcs (220c537). The build
folder of the earlier runs was gone with the machine, so both levels are
built from RTL in an empty one (a link to a new folder under /var/cache), on
2026-12-24.

Command: ``make NUM_CORES=15 engine-impl-views``, started at 20:58 while
the bench's reset runs were written.

Engine to global routing
------------------------

Synthesis gives 38,290 cells (12,207.5 um2) against 38,032 on the frozen
RTL; the difference is the clear gates of the 113 synchronizer bits of the
symbol FIFOs and their stages. Stage times on 15 threads:

.. code-block:: text

   synthesis 2 min 33 s, floorplan 23 s, global placement 3 min 50 s,
   resizing 48 s, detailed placement 51 s, tree step 7 min 33 s,
   global route 20 min

The tree step's hold repair found 5,857 endpoints (worst -79.6 ps, the tap
macros' write-data inputs, as on the frozen RTL) and inserted 5,000 hold
buffers; 49,978 cells after it. Global routing ended with 0 overflow and
450,660 um of wire; its repair left 1 endpoint under the 60 ps setup margin
(worst 44.3 ps, u_adder_tree/partial_rows[118]) and repaired 339 hold
endpoints with 222 buffers (worst -19.9 ps before, on scan-in pins).

A trial view of the tree step's database at SS, written by
``flow/common/views.tcl`` into a scratch folder, shows the arcs of
``scan_en`` that the views now keep: a setup of 1,251 ps and a hold of
123 ps against ``clk_core``.

The engine's early sign-off on the placed database
(``signoff run signoff/tdfe_engine.toml --early .../3_3_place_gp.odb``)
passed lock, placement, constrained, exceptions and sdc in every mode and
corner, with the new shift-mode constraints.

Engine detailed routing and implementation views
------------------------------------------------

Detailed routing took 2 h 19 min on 15 threads (peak 23.5 GB), beside CI
for its first 25 minutes. Violations by pass:

.. code-block:: text

   19878, 7377, 6770, 2284, 1647, 1297, 1097, 945, 791, 727, 524, 393, 345,
   327, 333, 306

The frozen RTL's build (engine-route-10) went 17,202, 4,470, ... 12, 8. All
306 left lie beside the east tap macro's pins, at x 95 to 105 um and y 20 to
30 um, where engine-route-10 left its 8: 144 end-of-line keep-outs, 51
shorts, 41 spacings, 38 end-of-line spacings, 29 cut spacings and 3 cut
shorts, on M2 to M5. The timing ECO's first round routes every signal net
again from a new global route. Fill and the final report took 4 min 30 s,
and the implementation views 3 min. Setup on the routed parasitics at the
start of the ECO: -119.09 ps at SS (engine-route-10: -47.42 ps); hold
+1.43 ps at FF.

.. image:: pictures/engine-route-11.png
   :alt: Engine after detailed routing, before its ECO: macros outlined, standard cells grey

At 00:02 ``make NUM_CORES=8 engine-views`` (the timing ECO and final views)
and ``make NUM_CORES=8 top-route`` started side by side.

Top to global routing on the implementation views (top-route-10)
-----------------------------------------------------------------

On 8 threads beside the engine's ECO: global placement 5 min 20 s, tree step
8 min 35 s, global route 13 min. Global routing ended with 0 overflow and
483,377 um of wire, setup +43.18 ps and hold +19.93 ps on global routes
(top-route-9 on the frozen RTL: 485,799 um, +47.74 ps, +19.69 ps). Detailed
routing started at 00:38, beside the ECO's first routing.

The ECO's first round (engine-eco-14) repaired 30 setup endpoints and 1 hold
endpoint on the routed parasitics before routing every signal net again;
its routing had 18,483 violations after the first pass.

At the landing
--------------

The ECO's first round (engine-eco-14) ended at 02:30: its routing of every
signal net on 8 threads, beside the top's routing, went

.. code-block:: text

   18483, 5778, 5137, 1577, 802, 637, 559, 467, 342, 266, 137, 114, 87, 63,
   61, 46

and after its LVT pass (72 cells) the round's own view gave setup -53.70 ps
at SS and hold -9.84 ps at FF (the frozen RTL's engine-eco-13: 16 violations,
-3.99 ps and +16.90 ps). ``eco1.done`` and ``eco_round1.odb`` stand in the
build folder; the second round had just started. The top's detailed routing
had 12,664 violations after its first pass (13,794 on the frozen RTL) and
was in its second. The landing stopped both.
