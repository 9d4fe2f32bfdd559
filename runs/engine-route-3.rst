Engine at the frozen RTL, third routing and timing ECO
======================================================

The engine was built again from the frozen RTL (a3722d5) with the flow of
80ef6d8 and routed, then repaired on its routed parasitics by the new ECO stage
(``make engine-eco``, ``flow/common/eco.tcl``).

Changes against the second routing (runs/engine-route-2.rst):

- a 1.8:1 core of 443 rows and 3,987 sites (die 217.458 x 121.77 um), sized for
  52% on the second routing's cell area;
- every pin fixed on an M5 track by ``flow/tdfe_engine/pins.tcl``;
- repair margins of 60 ps setup and 30 ps hold, and slew and load repaired a
  fifth inside their limits;
- leaf clusters of at most 20 um and 12 sinks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 38,032 cells (sign-off's count)
   * - tree and repair
     - 4,858 hold buffers; setup +62.1 ps, hold +30.0 ps on placement parasitics
   * - global route and repair
     - 882 more hold buffers
   * - detailed route
     - 88.7 minutes on 12 threads, 0 violations
   * - final
     - 50,363 standard cells (taps and fill left out), 15,057 of them repair buffers

Sign-off before the ECO
-----------------------

``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 3
--record`` on the base variant (kept as ``build/signoff/tdfe_engine-base``)
took 48 minutes:

.. code-block:: text

   SIGNOFF FAIL tdfe_engine (not signed off): 24 passed; failed: slack; open: clocks, electrical
   fail setup/func/SS: -0.048173 ns (at least 0), u_history/window_active[29]$_SDFF_PP1_/QN to
        u_adder_tree/partial_rows[170]$_DFF_P_/D; 4 of 11253 endpoints miss, by 0.1264 ns in all
   fail slew/func/TT: 138.07 ps (at most 60), u_tap_memory/g_landing[0].slot[126]$_DFF_P_/CLK; 34 of 4878 pins over
   fail slew/func/SS: 14 pins over; worst u_context_memory/_2871_/A2 0.5377 ns (at most 0.32)

The failing path runs from the history window through a tap unit's AND gate
(35.7 fF) into the adder tree. The flow's own timer on the routed SPEF agrees
(-48.17 ps); on placement parasitics the same database reads +102.9 ps. The
global-route repair had left it above its 60 ps target, so detailed routing
of the tap column cost this path over 100 ps. Hold was +7.96 ps at FF, below
the 10 ps freeze margin on one endpoint. The clock slew comes from leaf nets
of the landing banks' gated clocks that carry four registers over 44 um
(x 97 to 141 um), despite the 20 um cluster limit.

Other figures of that run: drop 0.69% (4.82 mV) with the feeds where the
top's M7 straps now land, power 60.55 mW, port skew 50.3 ps (bar 55.5),
utilization 53.9%, DRC and LVS pass.

ECO
---

The ECO stage copies the finished database, its SDC and SPEF into the flow
variant ``eco`` and runs ``flow/common/eco.tcl``:

1. read the routed SPEF for the slow and fast corners;
2. give register clock pins more than 20 um from their tree buffer a buffer of
   their own (``flow/common/clock_sinks.tcl``);
3. repair slew and load, setup to 60 ps and hold to 15 ps;
4. legalize with every unchanged cell locked, destroy the wires of each net on
   a new, resized or moved cell, and route those again;
5. fill, then the flow's own final report and GDS steps in the variant.

A first version legalized without locking: placement moved cells up to
17.2 um, 3,451 nets lost their wires, and the incremental global route had
not finished after 40 minutes, so it was stopped. With the unchanged cells
locked:

.. code-block:: text

   Far tree sinks: 153 pins on 52 nets given a buffer of their own
   [INFO RSZ-0038] Inserted 45 buffers in 52 nets.
   [INFO RSZ-0051] Resized 13 instances: 6 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 241 nets to route again

Detailed routing of those 241 nets was in its first iteration, 27 minutes in
on 4 threads with about 3,000 violations left at 80% of the 0th iteration,
when the machine was shut down. The build folder did not survive, so the
third routing's databases are gone and its figures above stand only as this
record. The ECO was not finished, and no sign-off ran on an ECO result.

What the next build takes from it:

- the far-sink buffers move into the engine's tree step
  (``flow/tdfe_engine/clock_post.tcl``, 20 um, BUFx8), ahead of the tree's
  timing repair, so that routing sees them;
- the ECO stage stays after routing for the setup and slew misses that only
  routed parasitics show.
