Engine routed, first sign-off of timing and layout
==================================================

The engine of RTL eb1f675 (outline 214.812 x 119.34 um, run engine-cts-3) went
through global routing (15 minutes) and detailed routing (74 minutes on 8
threads, 17.9 GB). The router started from 12,206 violations and ended with
none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12206.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Fill and the merged GDS followed. The timing and layout groups of sign-off then
ran on ``6_final.odb``, without the decks, power, drop and the function and
logic groups:

.. code-block:: text

   signoff run signoff/tdfe_engine.toml --only timing,placement,macros,grid,routing,antenna --out build/lead/engine-routed
   PASS  placement, grid, macros, parasitics, corners, constrained, exceptions, sdc, routing
   N/A   antenna      the kit has no antenna rules
   FAIL  slack        setup/func/SS: -0.068531 ns, u_history/window[53] to u_adder_tree/partial_rows[147]; 18 of 6375 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.000473 ns, u_history/capture[36] to u_history/capture_previous[36]; 1 endpoint
   FAIL  clocks       slew/func/TT and slew/shift/TT: 329.63 ps (at most 60) at u_tap_memory/g_landing[3].slot[105]/CLK; 128 of 4878 pins over
   FAIL  electrical   slew at every corner and mode: 146 pins over at SS, worst u_history/u_previous/u_cell/SE 1.229 ns (at most 0.32)
   figures: die_area_um2=25636 cell_area_um2=5568 wire_length_um=3.5601e+05 setup_slack_ns=-0.068531 hold_slack_ns=-0.000473

Causes, as read from the reports:

* The setup misses run from the history window to the adder tree's partial
  rows, a path that met after the tree with placement parasitics (+3.8 ps) and
  lost about 72 ps to the routed wires. The RTL has no margin there yet, and the
  freeze needs 50 ps.
* The clock-slew misses are clock pins behind the RTL's clock gates, the tap
  memory's landing register among them. The gated nets were not buffered
  enough by the tree; how the tree builder treated them has not been read yet.
* The electrical misses are the test enables of the clock gates, all on
  ``scan_en``. The flow holds ``scan_en`` at 0 by case analysis while it
  repairs, which is the likely reason that no buffer drives the net; this was
  not confirmed in the repair log.

Not run on this database: drc, lvs, power, ir, equivalence, gate simulation,
crossings and structure. These, and the fixes above, belong to the next pass,
which also brings scan into the flow.
