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

Second session (2026-12-25): the ECO's rounds 2 and 3, the top's routing
------------------------------------------------------------------------

The build folder survived. At 02:48 ``make NUM_CORES=8 engine-views``
(rounds 2 and 3 of the timing ECO from the saved round 1, then the final
views) and ``make NUM_CORES=7 top-route`` (the top's detailed routing
again) started side by side.

Round 2 (engine-eco-14). Its repair on round 1's extracted parasitics
started from setup -53.70 ps at SS and hold -9.84 ps at FF, and ended at
+4.77 ps and +15.39 ps in its own view (21 slew buffers, 28 halfway
buffers, 18 hold buffers; 77 cells new, resized or moved, the wires of 71
nets destroyed). Its routing stopped once on two pins without access point
(g_unit[21].u_tap_unit/_078_/A and
u_context_memory/decoder_context[126]/SI), and ran again with the wires of
8 more nets destroyed. Violations by pass of that second run:

.. code-block:: text

   3394, 1161, 1027, 509, 431, 390, 386, 352, 341, 341, 265, 250, 185, 184,
   163, 159

Round 3 started on round 2's routing at setup -30.55 ps and hold +8.33 ps
(the routing took 35 ps of setup back), repaired to +10.30 ps and
+16.64 ps in its view, removed 18 supply via stacks beside the violations,
all on M3 and M4 at x 93 to 99 um, and gave four adder-tree registers a
clock buffer of their own (worst u_adder_tree/partial_rows[119] at
7.41 ps). Its routing of the changed nets and of the nets with a violation
went 2992, 1306, 1077, 768, 678, 617, 585, 545 in its first passes.

Cause of the violations beside the east tap macro
-------------------------------------------------

Read from engine-route-11's databases with OpenROAD scripts, one thread:

* Cell area in 4 um bins over the tap column, without fill, decap and tap
  cells: after placement the column stands at 56-77% everywhere; after the
  tree step the band x 60-108 um, y 16-36 um, in front of the east tap
  macro's pins, is at 83-103%.
* Cells named ``hold*`` after the tree step: 12,235 in the engine
  (893 um2); 3,429 in that band (250 um2 in 960 um2). Their chains end on
  the tap macros' write-data inputs (780 directly and 1,016 through one
  gate) and on the landing registers' scan-in pins (about four a pin).
* Hold at FF on the tree step's database: the tap and context macros were
  clocked about 30 ps after the registers that write them (SRAM clock pin at
  178 ps, launching registers at 145 to 150 ps); the macros ask 50 ps of
  hold and the flow 30 ps of margin. The tree step's hold repair started at
  -79.6 ps, 38,259 ps total, on 5,857 endpoints.
* Setup at SS on the routed parasitics: into the east tap macro -12.25 ps
  and into the south context macro -30.68 ps, out of the macros about
  +700 ps.

Three trials of the tree step on engine-route-11's placement, each in a
flow variant of its own with copies of the hook scripts (4 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair start (worst / total)
     - Cells named hold*
     - Band x 60-108, y 16-36 um
   * - none (engine-route-11)
     - -79.6 ps / -38,259 ps
     - 12,235 (893 um2)
     - 83-103%, 7,628 cells
   * - soft placement blockage 5 um deep in front of each tap macro's pins
     - -74.4 ps / -34,581 ps
     - not counted (area +6.5%)
     - 6,729 cells; the strip's bins at 1-83%, the rest of the band y 20-32 um at 66-104%, most over 90%
   * - macro clock pins one level up the old tree
     - -60.7 ps / -27,593 ps
     - 11,299 (824 um2)
     - 80-103%, 7,304 cells
   * - the same, and hold repair may use HB2xp67 to HB4xp67
     - -60.7 ps / -27,593 ps
     - 5,494 (561 um2), 5,489 of them delay cells
     - 56-102%, 5,006 cells

Global routing of the last trial: 373,234 um of wire against 450,660 um,
34 slew and 53 hold endpoints to repair against 216 and 339, and after the
repair every endpoint over the 60 ps setup margin (worst 60.11 ps against
44.33 ps). The change went into ``flow/common/macro_clocks.tcl`` and
``flow/tdfe_engine/clock_post.tcl`` (4cb75d2), the top's call unchanged,
and ``make NUM_CORES=5 engine-grt`` ran the engine's tree step and global
routing again in the build folder: the same figures as the trial, to the
digit. One row of 4 um bins, y 28 to 32 um at x 80 to 108 um, is still at
93-102%: 154 landing registers (56.1 um2 of its 112 um2) and 212 hold
cells (21.6 um2). Whether the router clears it is not known until the
engine's detailed routing runs again.

Round 3's routing ended after its 16 passes at 113 violations (the last
passes 439, 410, 366, 291, 249, 181, 114, 113), all beside the east tap
macro. The final report, GDS and final views followed; ``eco.done`` and
``views.done`` stand in the build folder.

Top detailed routing and finish (top-route-10)
----------------------------------------------

The top's detailed routing on engine-route-11's implementation views ended
at 07:00 with **0 violations**, the first complete routing of the top at the
new outline: 3 h 57 min on 7 threads (peak 16.2 GB), beside the ECO.
Violations by pass:

.. code-block:: text

   12664, 1706, 1283, 49, 12, 12, 0

``make top-finish`` was not run, because the engine's tree-step change
(4cb75d2) changes the engine's stage keys, and make would have built the
engine again first. The finish ran by hand with the recipe's own ORFS
targets (``do-finish``, then ``do-gds`` once the ECO's GDS existed), with
the same ORFS command line as make's; ``finish.done`` was not written.

.. image:: pictures/top-route-10.png
   :alt: Top after detailed routing (top-route-10): four engines along the south edge, the top's cells north of them

Partial sign-offs on the repaired RTL
-------------------------------------

``signoff run signoff/tdfe_engine.toml --only
crossings,structure,equiv,slack,constrained,exceptions,sdc,clocks,electrical,routing,corners,parasitics
--out build/signoff/engine-trial -j 8`` on engine-eco-14, and the same on
``signoff/tdfe.toml`` into build/signoff/top-trial on top-route-10 with the
engine's final views. These are not sign-offs: bench, coverage, mutants,
gatesim, power, drop, DRC, LVS, levels and the rest were left out.

Engine (SIGNOFF FAIL; 9 groups passed):

.. code-block:: text

   PASS  structure, equiv, crossings (5 of 5), parasitics, corners,
         constrained, exceptions, clocks (16 of 16), sdc
   OPEN  slack        setup/func/SS -2.32 ps, 1 of 11,253 endpoints,
                      u_history/window_active[27] to u_adder_tree/partial_rows[144]
                      hold +16.76 ps at FF; shift mode setup +2.895 ns at SS
   FAIL  electrical   slew/func/SS and shift/SS: 1 pin, 0.3538 ns,
                      u_context_memory/net18736_slew_buffer18811/A
   FAIL  routing      111 violations at x 91-99 um, y 23-29 um

Top:

.. code-block:: text

   PASS  equiv, structure, crossings (10 of 10), parasitics, corners, sdc,
         exceptions, constrained, routing (0 violations, 1,512 s)
         functional setup +46.86 ps at SS, +153.2 ps at TT, +210.5 ps at FF
   FAIL  slack        hold/func/SS -12.14 ps on 15 endpoints,
                      u_tap_staging/u_fifo/input_data[15] to g_entry[0].entry[15]
                      (the entry bank's gated branch 146 ps later at SS);
                      hold/func/FF -10.83 ps on 13, u_distributor/engine_valid[1]
                      to u_engine1/sym_valid; hold/func/TT -1.36 ps on 1;
                      setup/shift/SS -1955.5 ps on 213 endpoints and
                      setup/shift/TT -83.5 ps on 1, scan_en to u_engine3/scan_en
   FAIL  electrical   slew/func/SS and shift/SS: 22 pins, worst 0.3647 ns,
                      u_distributor/_1229_/Y; the pending rows for TT and FF
                      have nothing under them
   FAIL  clocks       slew at TT: 103.02 ps on 2 of 4,913 pins,
                      u_register_port/access_write/CLK

The top's shift-mode miss: from the port to engine 3, ``scan_en`` passes 29
hold buffers (the functional mode times its hold against the engines'
123 ps hold arc) and then 73 repair buffers in series (``load_slew*`` and
``wire*``, BUFx16f each driving 12 to 24 loads), 4.79 ns at SS, on top of
the 5 ns input delay, 0.62 ns of clock latency and the engine's 1.55 ns
setup arc. The flow holds ``scan_en`` out of buffering until placement
(``flow/common/place_pre.tcl``), and the repair after placement buffers it
for slew as a chain. The crossings check accepts the link-reset clear that
the top's synchroniser entry names (``gated_by``).
