Engine routing and first full sign-off
======================================

The engine of RTL eb1f675 on its second outline (run record engine-cts) was
routed on M2 to M6 and streamed to GDS, its views were written from the final
database, and the whole sign-off ran once on it:

.. code-block:: text

   make RTL_DIR=build/snap/57cef80/rtl engine-grt
   make RTL_DIR=build/snap/57cef80/rtl engine-finish engine-views
   signoff run signoff/tdfe_engine.toml --out build/signoff-engine-full

Global routing
--------------

Global routing took 15 minutes, repair included, and left no overflow:

.. code-block:: text

   Total          2553867        608128           23.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 409662 um
   [INFO RSZ-0094] Found 217 endpoints with setup violations.
       final |       4 |      86 |        0 |      0 |     0 |    +0.0% |    0.239 | ...
   [INFO RSZ-0032] Inserted 14 hold buffers.

The flow's repair, with its own global-route parasitics and both corners,
ended at +0.24 ps of setup and +4.2 ps of hold, which looked close enough to
start detailed routing.

Detailed routing and GDS
------------------------

Detailed routing took 74 minutes on a loaded machine, with a peak of 18 GB,
and its violations fell from 12,206 to 0 in seven passes. The GDS merge then
stopped:

.. code-block:: text

   [ERROR] LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell. Cell will be empty.

The kit's memories have no layout, so the flow now sets
``GDS_ALLOW_EMPTY = fake.*`` for both levels, and the engine reached GDS.

Sign-off
--------

The whole run took 16.5 minutes and failed in seven checks:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.068531 ns (at least 0), u_history/window[53]$_DFF_P_/QN to u_adder_tree/partial_rows[147]$_DFF_P_/D; 18 of 6375 endpoints miss, by 0.5913 ns in all
           fail hold/func/FF: -0.000473 ns (at least 0), u_history/capture[36]$_DFF_P_/QN to u_history/capture_previous[36]$_DFF_P_/D; 1 of 6262 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 329.63 ps (at most 60), u_tap_memory/g_landing[3].slot[105]$_DFF_P_/CLK; 128 of 4878 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 146 pins over; worst u_history/u_previous/u_cell/SE 1.229 ns (at most 0.32)
   FAIL  structure    4 of 6 items passed
   FAIL  crossings    2 of 4 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 464 of 4960 registers' next states differ from the RTL
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL tdfe_engine (not signed off): 21 passed; failed: rtl, structure, crossings, slack, clocks, electrical, record

Bench, gate simulation, coverage, mutants, equivalence, placement, grid,
routing, DRC (no marker beyond a stock block's), LVS, power and IR drop
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (engine-cts-3)
     - Global route
     - Routed, sign-off
   * - Setup WNS, SS (ps)
     - +3.8
     - +0.2 (flow)
     - -68.5, 18 endpoints, -591 in all
   * - Hold WNS (ps)
     - +15.0
     - +4.2 (flow)
     - -0.47 at FF
   * - Cells (taps aside), cell area
     - 42,531, 5,435 um2
     - 43,553, 5,568 um2
     - 43,553, 5,568 um2
   * - Utilization
     - 51.7%
     - 52.2%
     - 52.2%
   * - Overflow, router violations
     -
     - 0
     - 0
   * - Wire length (um)
     -
     - 409,662
     - 356,014
   * - Power, IR drop
     -
     -
     - 60.0 mW, 0.57% (at most 1.5%)

The sustained rate in the workload is 108.5 Msym/s against 86.1 needed.

Causes
------

The setup misses and the clock slew come from one place. The tail's first
adder stage (6,301 cells) and the landing registers don't fit in the 34.6 um
column between the tap macros, so the placer put part of them east of the east
tap macro, and their nets go round the macro's north end. On the worst path,
two buffers of that detour take 186 ps, a single-drive window register drives
20.5 fF with a 267 ps slew, and the window registers sit behind their own
clock gate, so they launch at 376 ps while the adder's registers capture at
284 ps. The leaf buffer of landing bank 3 was likewise legalized at
(115, 8) um, east of the macro, while its flops stand at x = 75 um. A wider
column, with the east tap macro and the history file above it moved east, is
the next floorplan to try.

A session of its own timed the global-routed database at -136 ps, against
the flow's +0.24 ps from the routes in its memory. Sign-off after detailed
routing found -68.5 ps, between the two, so the flow's figure at global
routing was optimistic by at least 68 ps here.

The test enables of all 56 clock gates hang on the ``scan_en`` port, unbuffered,
because the flow reads the functional constraints, which hold ``scan_en`` at 0
by case analysis, and repair leaves a constant net alone.

The crossings were the symbol buffer's Gray pointers and the sequencer's ready
level, each into a two-stage synchronizer. Synthesis shares the top bit of each
pointer with its binary count, so the counts appear as sources too. Eleven of
the constant outputs are the record bits that the top fills or that are zero.
Both now have entries in ``signoff/tdfe_engine.toml`` with their reasons, and a
run of those two checks passes crossings and leaves only the scan ports in
structure. The other misses stand in ``signoff/pending``.

The rtl check found 68 registers of the RTL and 160 of the netlist without a
partner, all in ``u_head`` (``head_tap``, ``lane_tap``, ``feedback``,
``shared_sum``, ``shared_carry``, ``multiple1``), and the 464 registers that
differ all lie behind them. Equivalence with the synthesized netlist and the
gate-level bench both pass. The netlist names some of them as words of a
merged array (``u_head.head_tap[0][16]``), which suggests that synthesis mapped
the tap arrays as memories first, but this is not shown yet.

Not done: scan stitching in the flow, the views' use at the top's clock tree,
and a run with ``--record``.
