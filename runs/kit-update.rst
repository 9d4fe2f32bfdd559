Kit update: banned cells, swap and scaled extraction
====================================================

These runs try the kit update's scripts before the ECO stages exist. The
banned list is generated from the installed Liberty and committed, the swap
script is run on copies of placed and routed databases, and the scaled
extraction rules are compared with the kit's on one routed design. All runs
used at most 4 threads beside the flow's rebuild of the frozen engine.

Banned list
-----------

``scripts/kit_update/banned_cells.py`` read the WC libraries that the
platform's ``config.mk`` names, in R, L and SL (AO, INVBUF, OA, SEQ and
SIMPLE), and the multi-bit flop libraries that it adds with
``CLUSTER_FLOPS``. It took 5 s:

.. code-block:: text

   python3 scripts/kit_update/banned_cells.py -o eco/banned_cells.txt
   banned_cells: inverters R: 21, smallest area 0.04374 um2 held by INVxp33_ASAP7_75t_R, INVxp67_ASAP7_75t_R, INVx1_ASAP7_75t_R; banned INVxp33_ASAP7_75t_R
   banned_cells: buffers R: 16, smallest area 0.05832 um2 held by HB1xp67_ASAP7_75t_R; banned HB1xp67_ASAP7_75t_R
   banned_cells: 69 cells of all flavours have an ff or ff_bank group, exactly those named DFF* or SDF*
   banned_cells: SLVT cells with a latch or state table and no ff group, allowed: DHLx1, DHLx2, DHLx3, DLLx1, DLLx2, DLLx3, ICGx1, ...
   banned_cells: SLVT flip-flops (ff group): 23: DFFASRHQNx1, DFFHQNH2V2Xx1, ..., SDFLx4
   banned_cells: note: INVxp33_ASAP7_75t_R: INVxp67_ASAP7_75t_R ranks ahead but is a flow don't-use cell, so the replacement is INVx1_ASAP7_75t_R
   banned_cells: note: HB1xp67_ASAP7_75t_R: HB2xp67_ASAP7_75t_R ranks ahead but is a flow don't-use cell, so the replacement is BUFx2_ASAP7_75t_R
   banned_cells: wrote eco/banned_cells.txt: 29 banned cells

L and SL give the same lines as R. Three inverters share the smallest area in
every flavour, and the drive strength (0.33, 0.67, 1) breaks the tie. The
flow's don't-use patterns (``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*``)
already bar both banned cells, so the replacement skips the don't-use cell
that ranks next.

.. list-table::
   :header-rows: 1

   * - Banned (each flavour)
     - Replacement
     - Area (um2)
   * - INVxp33 (R, L, SL)
     - INVx1, same flavour
     - 0.04374 to 0.04374
   * - HB1xp67 (R, L, SL)
     - BUFx2, same flavour
     - 0.05832 to 0.0729
   * - 23 SLVT flip-flops: DFFASRHQNx1, DFFHQNx1 to x3, DFFHQx4, DFFLQNx1 to
       x3, DFFLQx4, SDFHx1 to x4, SDFLx1 to x4, and the multi-bit
       DFFHQNV2Xx1 to x3 and DFFHQNH2V2Xx1 to x3
     - the LVT twin of the same name
     - unchanged

The LVT twins of the scan flops and of DFFHQx4 match the flow's don't-use
patterns. They stay the replacements, because the flow places scan flops by
its own swap and the twin is the only cell of the same function. A second run
wrote the same file byte for byte.

Use in the designs. The flow maps to LVT and RVT only and bars both banned
inverters and buffers, so the frozen databases are expected to hold no banned
cell. The engine's synthesized netlist of the rebuild (``base/1_2_yosys.v``)
holds none, and its clock-tree database (``base/4_cts.odb``, read once before the
flow started again from its floorplan) held none of its 53,721 instances, of which 32,986 were RVT
and 20,727 LVT. The ORFS example design gcd, built with SLVT first (below),
holds 35 DFFHQNx1_ASAP7_75t_SL:

.. code-block:: text

   banned_cells: build/flow/tdfe_engine/results/asap7/tdfe_engine/base/1_2_yosys.v: 0 banned instances
   count: build/flow/tdfe_engine/results/asap7/tdfe_engine/base/4_cts.odb: 53721 instances, flavours R 32986 L 20727, banned 0
   banned_cells: .../gcd/results/asap7/gcd/base/6_final.v: 35 banned instances
     DFFHQNx1_ASAP7_75t_SL 35

Failures. The generator was run on bad inputs in a scratch folder, and each
run stopped with exit 1 and wrote no list:

.. code-block:: text

   missing file          banned_cells: FAIL: cannot read .../missing.lib.gz: [Errno 2] No such file or directory
   not gzip              banned_cells: FAIL: cannot read .../broken.lib.gz: Not a gzipped file (b'li')
   truncated library     banned_cells: FAIL: .../truncated.lib: a group is never closed
   no platform           banned_cells: FAIL: cannot read .../noplatform/config.mk: [Errno 2] No such file or directory
   SL INVBUF left out    banned_cells: FAIL: flavour SL has no inverter in the libraries read
   SL SEQ left out       banned_cells: FAIL: flavour SL has no flip-flop in the libraries read

The first version of the reader failed on the installed kit itself: every
cell of the INVBUF libraries (220122) ends its area line without a semicolon
(``area : 0.20412``). The reader now ends a simple attribute at the end of
its line.

Swap
----

No frozen database of either level existed during these runs, because the
flow was rebuilding the engine from RTL. ``eco/swap.tcl`` was tried on
copies of other databases instead.

gcd. ORFS's gcd design was built to GDS in a scratch work folder with
``ASAP7_USE_VT="SLVT LVT"``, ``NUM_CORES=4`` and the project's don't-use
list, so that its flip-flops are SLVT. A scratch script then planted banned
cells in a copy of its ``6_final.odb``: six INVx1 became INVxp33 and six
BUFx2 became HB1xp67, and for two of these the right neighbour was moved to
abut, so that BUFx2 no longer fits in place. The copy was filled again and
passed ``check_placement``. Its routing no longer matches the moved
neighbours, which the swap does not read.

.. code-block:: text

   swap: 47 banned instances in gcd_planted.odb
   swap:   INVxp33_ASAP7_75t_L 6
   swap:   HB1xp67_ASAP7_75t_L 5
   swap:   DFFHQNx1_ASAP7_75t_SL 35
   swap:   HB1xp67_ASAP7_75t_SL 1
   swap: 266 fill cells removed
   swap: 336 unchanged cells locked
   swap: 2 of 47 swapped cells moved, 0 other cells moved
   swap: 264 fill cells placed
   swap: 47 cells swapped, 2 moved, 0.08748 um2 added, 24 nets to route again

Engine, placed. To see the swap at the engine's size, the same planting put
60 INVxp33 and 60 HB1xp67 (30 of them hemmed in) into a filled copy of the
rebuild's ``base/3_place.odb`` (40,064 cells, 75,082 fill cells). The swap
took 10 s and 409 MB:

.. code-block:: text

   swap: 120 banned instances in engine_planted.odb
   swap: 36434 unchanged cells locked
   total displacement          4.0 u
   max displacement            0.7 u
   swap: 50 of 120 swapped cells moved, 0 other cells moved
   swap: 120 cells swapped, 50 moved, 0.87480 um2 added, 237 nets to route again

On the same placed copy without planted cells, the script found no banned
instance and wrote the database unchanged in 1 s (``swap: nothing to swap``),
which is what it will do on a frozen database that holds none.

A separate comparison of each input with its output, by name, master and
place of every cell other than fill, agreed with the three reports:

.. code-block:: text

   verify: 437 cells before, 437 after, 0 missing, 47 with a new master, 2 moved (2 of them swapped), 0 with a new placement status
   verify: 40064 cells before, 40064 after, 0 missing, 120 with a new master, 50 moved (50 of them swapped), 0 with a new placement status
   verify: 40064 cells before, 40064 after, 0 missing, 0 with a new master, 0 moved (0 of them swapped), 0 with a new placement status

The same gcd copy with its six HB1xp67 set FIRM gave the same swaps and
moves, and the comparison found every placement status as before, since the
script frees fixed swapped cells for the legalization and fixes them again.

INVxp33 and INVx1 draw their A pins differently, and so do HB1xp67 and
BUFx2, so the nets of those cells are listed for routing even where the cell
stays. An SLVT flop and its LVT twin have the same pin shapes, so the 35 flop
swaps in gcd add no net. Planting at first put a neighbour onto a flipped
(MY) cell: ``swapMaster`` keeps the origin, so a narrower cell's box moves
with the orientation, and the fixture now takes the box from the database.

Failures, on the planted gcd copy, each with exit 1 and no database written:

.. code-block:: text

   HB1xp67_L mapped to HB1xp67_SL     swap: FAIL: 5 banned instances remain
   DFFHQNx1_SL mapped to an R twin    swap: FAIL: DFFHQNx1_ASAP7_75t_R, the replacement of DFFHQNx1_ASAP7_75t_SL, is not in the database's libraries

A list that maps HB1xp67 to INVx1 passed, because the script compares pins by
name, direction and type, and the function is the generator's to check.

Scaled extraction
-----------------

``scripts/kit_update/rules.tcl`` scaled the platform's
``rcx_patterns.rules``. Only lines of the Metal 1 to 4 sections differ from
the kit's file, and a factor of 1.0 gives the kit's file byte for byte:

.. code-block:: text

   rules: rcx/scaled.rules has the capacitance of Metal 1 to 4 times 1.10, 86 tables, 1048 rows

The routed gcd (``6_final.odb``, the SLVT build above) was extracted with
``extract_parasitics -ext_model_file`` and ``write_spef``, once with each
file, in sessions that wrote no database. To split each net's capacitance by
layer, two more extractions ran with Metal 1 to 4 scaled by 1e-6 in the kit's
and in the scaled file: what remains is the capacitance of M5 and up. Layer
lengths come from the wire decoder.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um)
     - Total (fF)
     - M5 and up (fF)
     - M1 to M4 (fF)
   * - ``_003_``
     - M2 1.260, M3 0.684
     - 0.25802 to 0.28382, x1.1000
     - 0 to 0
     - 0.25802 to 0.28382, x1.1000
   * - ``req_msg[13]``
     - M3 0.039, M4 0.015, M5 0.612
     - 0.06247 to 0.06343, x1.0153
     - 0.05293 to 0.05293
     - 0.00955 to 0.01050, x1.1000
   * - ``clk``
     - M3 0.159, M4 3.765, M5 3.120
     - 0.66607 to 0.70434, x1.0575
     - 0.28335 to 0.28335
     - 0.38271 to 0.42099, x1.1000

Over the design, the 381 nets on M1 to M4 alone rise by x1.1000, the 31
nets that reach M5 by x1.0796, and the total from 112.564 to 123.642 fF
(x1.0984). No net's resistance changed. The M5 part of each net is the same
with both files, and the whole rise lies on M1 to M4.

Sign-off configurations
-----------------------

``signoff/tdfe_engine_eco.toml`` and ``signoff/tdfe_eco.toml`` follow the
frozen configurations, with the ``kitupdate`` databases, an SS, TT and FF
corner that each read the scaled rules, a ``[frozen]`` table that starts from
the frozen database and keeps the outline, pins, pin order, ports and logic,
and the ECO's figures as goals. ``signoff validate`` read both:

.. code-block:: text

   signoff validate signoff/tdfe_engine_eco.toml
   The keys, types and limits are valid. No check was run.
   signoff validate signoff/tdfe_eco.toml
   The keys, types and limits are valid. No check was run.

``validate`` checks keys and types, not the names in ``keep`` or whether the
files exist: a copy with ``pin_orders`` in ``keep`` passed it too. Neither
configuration has been run.

Kit-update stages in make (48d1743, 65ea3d2)
--------------------------------------------

``flow/kitupdate.mk`` adds ``make engine-kitupdate`` and ``make
top-kitupdate``: on a copy of each frozen database (the engine's timing-ECO
database, the top's finished one) in the flow variant ``kitupdate``, the
swap, the swapped nets' routing (``eco/swap_route.tcl``, then the ECO routing
script with its DRT-1231 retry), extraction with the scaled rules, one repair
round (``flow/common/eco_fix.tcl``) on those parasitics with the banned cells
added to the don't-use list and the scaled layer RC
(``flow/common/wire_rc_kitupdate.tcl``), and the flow's final report and GDS.
The engine's kit-update views go to ``views_kitupdate`` for the top's stage.

The scaled layer RC, read back with ``report_layer_rc`` after sourcing it on
a one-cell design (M1 is the platform's 1e-10 placeholder):

.. code-block:: text

   wire_rc_kitupdate: M1 to M4 and the signal estimate at 1.10 times the platform's capacitance
           M2 |        4.62e-02 |         2.03e-01      (platform 1.85e-01)
           M3 |        3.63e-02 |         1.69e-01      (platform 1.54e-01)
           M4 |        2.03e-02 |         2.08e-01      (platform 1.89e-01)
           M5 |        1.93e-02 |         1.72e-01      (unchanged)

On a copy of setRC.tcl without its M3 line it stops: ``wire_rc_kitupdate:
found 4 of the 5 lines to scale (M1 to M4 and the signal estimate) in
setRC.tcl``. ``flow/eco_route.sh`` was run on a stub router that listed a
pin twice and then passed (routed in run 3), and on one that failed without
listing a pin (status 1 after run 1).

engine-kitupdate-1 ran the stage on engine-eco-11's database up to its
routing and was stopped, since engine-eco-11 was not the final database
(runs/engine-eco-11.rst): 0 banned instances, the routing stands, setup at SS
-32.6 ps and hold at FF +17.5 ps with the scaled rules in the round's own
view, repaired there to +0.4 ps with 12 buffers and 8 resized cells.

engine-kitupdate-2
------------------

``make NUM_CORES=8 engine-kit-views`` on engine-eco-13's database at
12a64d2, beside the top's routing (2026-12-24). The first start, at 0 ps of
setup margin, was stopped in its routing and the stage given a margin of
15 ps and its own makefile in its key (flow/kitupdate.mk). The swap report:

.. code-block:: text

   banned_instances_before 0
   cells_swapped 0
   nets_to_reroute 0

so the routing stands and the update's cost is the capacitance alone. With
the scaled rules, the repair round's view before it repaired:

.. code-block:: text

   worst slack max -23.16
   worst slack min 17.22

The repair put 7 buffers in 14 slew nets, 1 halfway buffer, cloned one
cell and resized 6 (3 to LVT); no hold miss. Its view after the repair:

.. code-block:: text

   final |       0 |       6 |        0 |      1 |     4 |    +0.0% |   17.047 |        0.0 |        0.0 |      0 | u_adder_tree/partial_rows\[117\]$_DFF_P_/D

15 cells new, resized or moved, and the wires of 19 of 28 nets destroyed.
Its routing, in one run so far (violations after each pass): 625, 220, 214,
33, 24, 24. The 24 lie beside the east tap macro at (98 to 104, 23 to 28) um,
where every routing of the engine has left its last violations: shorts and
spacing of ``g_unit\[29\].u_tap_unit/net18607``, a net of the repair, to
VDD via stacks and to the tap memory's nets on M3 to M5.

The run was stopped at 07:53 in its 7th pass, still at 24 violations: the
timing ECO's third round gained the clock-skew step (flow/common/eco_skew.tcl)
then, so the frozen database that the kit update starts from will change,
and the stage runs again from it. The kit update has only one routing
round, and it has no step that removes a supply via stack beside a
violation, as the timing ECO's third round has. A second routing round in
the kit update, as in the timing ECO, is the next change there if the
violations stay.

Not run
-------

- The kit-update stage to its end on either level (engine-kitupdate-2
  was stopped in its routing), the engine's kit-update views and the top's
  stage.
- ``eco/swap_route.tcl``, since no swap so far changed a net.
- Both ECO sign-off configurations, beyond ``signoff validate``. Their lock
  check (a configuration named ``tdfe_engine-kitupdate`` including
  ``tdfe_engine.limits.toml``) and their ``[frozen]`` item names are unproven.
- Timing of any swapped database with the scaled rules.
