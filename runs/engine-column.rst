Wider tap column
================

The first routed engine missed setup by 68.5 ps, and its clock slew by 270 ps,
where the tail's adder tree and the tap landing registers had spilled east of
the east tap macro (run record engine-route). The column between the tap
macros holds the 32 tap units, the adder tree and the landing registers. In
that run about 1,070 um2 of their cells stood in the 34.56 um column and
820 um2 east of the east macro, so the column was widened to 60.48 um, which
takes the whole 1,900 um2 at about 65% density. The east tap macro and the
history file above it moved 25.9 um east, and the decoder logic keeps 41.6 um
between that macro and the context macros, besides the whole north half.

The run went from synthesis to global routing in a separate work folder
(``make WORK=build/flow-column RTL_DIR=build/snap/57cef80/rtl engine-grt``),
on the same RTL (eb1f675). Its constraints already left ``scan_en`` free in
the flow, which changes only that net. Timing below is at the slow corner
with the sign-off constraints (``scan_en`` held at 0), in a session of its
own, with placement parasitics after placement and the tree and with
global-route parasitics after global routing, the same way for both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Column 34.56 um
     - Column 60.48 um
   * - Legalized wire length (um)
     - 240,050
     - 221,724
   * - Tiles over capacity at placement
     - 4.41%
     - 2.77%
   * - Setup WNS after placement (ps)
     - +108.1
     - +76.7
   * - Setup WNS after the tree (ps)
     - +3.8
     - +6.7
   * - Global route usage, wire length
     - 23.8%, 409,662 um
     - 19.8%, 350,581 um
   * - Global route time
     - 15 min
     - 7 min
   * - Setup WNS after global routing (ps)
     - -136.4
     - +9.6
   * - Hold WNS after global routing, slow (ps)
     - +26.6
     - +15.1
   * - Cells (taps aside), utilization
     - 43,553, 52.2%
     - 42,105, 51.6%

After global routing the worst clk_core paths end in the per-state head terms
(``u_head/g_correction[*].term[19]``), and none runs through the adder tree.
The adder tree's cells east of the column fell from 511 to 5 um2. The flow's
own repair, which also times ``scan_en`` into the clock gates' test enables
with the functional scan budget, ends at -40.4 ps on those paths; sign-off
holds ``scan_en`` at 0 in the functional mode and gives it 5 ns in shift.

The engine is being routed on this floorplan.
