Engine at the 52% outline, first routings
=========================================

The limits changed at RTL freeze give the engine a die of 27,230 to
27,510 um2 at 1.8:1. ``flow/tdfe_engine/config.mk`` now sets a
222.102 x 123.39 um die (449 rows, 4,073 sites; 27,405 um2, 1.8000:1), and
the macro and pin scripts place everything again from the new core by query.
RTL a3722d5. Both runs are ``make NUM_CORES=15 engine-views`` in make's own
work folder, from synthesis, on 2026-12-23.

First run (engine-route-8), tap column 60.48 um
-----------------------------------------------

The tree step gave registers far from their tree buffer one buffer for each
group within 10 um (``buffer_far_sinks``, 147 pins on 44 nets, 60 buffers).
Its hold repair then found 6,105 endpoints under the 30 ps margin and
inserted 5,425 hold buffers.

Global routing did not converge and the stage stopped:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   [INFO GRT-0102] Start extra iteration 30/30
   Total          2768871        750733           27.11%             3 /  2 / 21
   [INFO GRT-0018] Total wirelength: 529944 um
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report's boxes lay between x = 80 and 108 um and y = 20 and
38 um, that is in the tap column's south half beside the east tap macro's
pins. Cell area per 10 x 10 um bin in the tree step's database (a probe
script) stood at 80 to 99% there, against the placer's 0.62 target: the
landing registers (``u_tap_memory``, 2,406 cells in that window) and the
adder tree (898).

Cause checked: a second tree step in a work folder of its own, with one
buffer for all far sinks of a net as before (``TDFE_FAR_GROUP=10000``),
found 6,111 endpoints and inserted 5,481 hold buffers. So the grouping is not
what filled the column; the column is what the new placement overfilled.

Fix: ``flow/tdfe_engine/macros.tcl`` gives the column the 4.32 um that the
new outline adds to the width (64.8 um). The macros east of it move east by
as much, and the region between the east tap macro and the context macros
keeps the width that it had on the earlier outline.

Second run (engine-route-9), tap column 64.8 um
-----------------------------------------------

- Tree step: 52 far pins on 21 nets given 26 buffers; 5,720 endpoints under
  the hold margin, 4,794 hold buffers.
- Global routing: 56 congestion boxes after 5 extra iterations, then 0
  overflow; 415,745 um of wire (the earlier outline's last routing: 411,080).
  15 min 40 s.
- Detailed routing, 15 threads, 1 h 17 min (9 h 27 min of CPU), peak
  23.2 GB:

.. code-block:: text

   iteration    0     1     2     3    4    5    6    7    8    9   10  11  12  13  14  15
   violations 17,202 4,470 4,100 1,050 705  588  458  443  297  272  160  57  48  48  12   8

  The 8 left are 6 M3 spacings, one V4 cut spacing and one M2 short between
  x = 98.8 and 104.2 um and y = 23.4 and 29.2 um: the same spot, next to the
  east tap macro's pins, where the fifth routing on the earlier outline kept
  its last 2 (runs/engine-route-5.rst). The ECO stage routes every net again
  after its repair, so these do not reach the final database unless the
  ECO's routing keeps them too.
- The floorplan check on this routed database: 52.17% utilization, 14 of 14
  passed (runs/check-floorplan-fault.rst).
- At the start of the ECO, setup on the routed parasitics was -47.42 ps at SS
  and hold +10.66 ps.

Timing ECO on engine-route-9 (engine-eco-10), stopped
-----------------------------------------------------

The ECO stage's first round repaired 73 cells and routed every net again:
16,464 violations at iteration 0, 16 left at its 15th. Setup was -3.99 ps at
SS and hold +16.90 ps after the extraction and LVT pass. The second round
(``eco_fix.tcl``, now in make's order) buffered 53 nets and destroyed the
wires of 51 of 100 changed nets, then stopped in its detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_head/samples\[4\]$_SDFF_PN1_/D does not have access point
   Error: eco_fix.tcl, 172 DRT-1231

A cell that the round legalized stands where the router finds no access
point for its D pin. The round needs a pin-access pass on the changed cells
(or a legal-site check against the router's access points) before its
incremental routing. Not yet fixed; the engine has no final database at the
new outline, so no sign-off ran on it.
