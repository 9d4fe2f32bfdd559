Top trials after top-route-5 (top-route-6, unfinished)
======================================================

Trials of fixes for top-route-5's misses (runs/top-route-5.rst), each in a work
folder of its own under ``build/`` with the ORFS stage targets that make runs,
on engine-eco-8's views. None reached a complete sign-off.

Engine chains from the end of the clock trunk
---------------------------------------------

A first trial lowered the estimate's clock wire capacitance for the whole top
tree (21 ohm/um, 0.123 fF/um, the engine chains' routed figures). The tree step
then took one delay buffer off most chains, no more: both sides of each engine
interface sped up alike. Timing the routed top-route-5 database on placement
parasitics with other clock wire figures showed why. Lowering the capacitance
brings clk_fe toward its routed lag, but pushes clk_core away from its own,
which the stock figure matched:

.. list-table::
   :header-rows: 1

   * - Engine clock pin, lag at slow (ps)
     - 0.172 fF/um
     - 0.123 fF/um
     - 0.100 fF/um
     - Routed SPEF
   * - ``u_engine1/clk_fe``
     - +4.7
     - +30.5
     - +47.6
     - +57.0
   * - ``u_engine3/clk_fe``
     - +4.9
     - +9.1
     - +11.6
     - +57.9
   * - ``u_engine1/clk_core``
     - +20.7
     - +45.0
     - +62.2
     - +21.9
   * - ``u_engine3/clk_core``
     - +11.7
     - +24.5
     - +31.5
     - -7.2

The second trial started each engine chain at the end of the port's trunk of
long-wire buffers (``wire*``) instead of at the port, so that the trunk is
common to the engines and the top registers. It also gave far clock sinks one
buffer per group of sinks within 20 um of each other, in place of one buffer
for all far sinks of a net, and built the grid below. Placement is unchanged
by either. Figures of the tree step and of global routing:

.. code-block:: text

   Far tree sinks: 13 pins in 12 groups given a buffer of their own      (7 nets before)
   Clock of u_engine0/clk_fe: +3 delay buffers, 3 in all                  (26 before)
   Clock of u_engine1/clk_fe: +9 delay buffers, 9 in all                  (17 before)
   Clock of u_engine2/clk_fe: +8 delay buffers, 8 in all                  (10 before)
   Clock of u_engine3/clk_fe: +0 delay buffers, 0 in all                  (2 before)
   global route: 0 overflow, setup +35.8 ps, hold +19.5 ps, 735 hold buffers (top-grt-5: +38.3, +6.55, 1,194)

Detailed routing on 10 threads reached 12,665, 1,957, 1,454, 59, then 7
violations, and held 7 through its fifth and sixth iterations. They lie in
the register port, in a 26 x 22 um window north of the channel between engines
1 and 2 that holds 2,775 cells in both builds, and no trial cell stands there.
At 13 minutes an iteration, the run would have needed another two hours to
its fifteenth, so it was stopped without a database. The routed lags, which
decide whether the trunk change cures the hold misses, were not measured.
These two changes are not in the flow.

Power grid and bumps
--------------------

The grid change is in ``flow/tdfe/pdn.tcl``: M9 straps 2.0 um wide with 1.0 um
spacing and a 6.0 um pitch, at the deck's widest M9 (M9.W.5), in place of
4.2 um straps that broke it. Each bump now has a 16 um pad that feeds every
M9 strap of its net lying wholly under it, as three feed points along each
strap (``scripts/bumps.tcl``, 348 VDD and 354 VSS points for 50 bumps a
rail). Since signals route on M7 and below, the grid above M7 does not move a
signal wire. The drop was measured on top-route-5's routed database with its
grid rebuilt by ``pdngen`` from the new ``pdn.tcl``
(``signoff run signoff/tdfe.toml -D work=... --only ir``):

.. list-table::
   :header-rows: 1

   * - Grid and feed points
     - VDD drop
     - VSS drop
   * - top-route-5 (4.2 um M9, one 4.2 um point a bump)
     - 2.2843%, 16.0 mV at ``u_engine2``
     - 1.9484%, 13.6 mV at ``u_engine1``
   * - same grid, three points along the strap under a 16 um pad
     - 1.9924%
     - 1.6389%
   * - 2.0 um M9 at 6.0 um, pads on every strap they cover
     - 1.7277%, 12.1 mV at ``u_engine2``
     - 1.5440%, 10.8 mV at ``u_engine3``
   * - the same with 6 x 6 V7 cuts at each M7/M8 crossing (was 2 x 2)
     - 1.4699%, 10.3 mV at ``u_engine2``
     - 1.2901%, 9.03 mV at ``u_engine3``

In the third run, over engine 2 the V7 arrays (2 x 2 cuts, 2.05 ohm) carry up
to 1.6 mA each, about 3.3 mV, against 0.7 mV in the V6 arrays and 1.6 mV in
the V8 arrays, which led to the fourth. The fourth grid is the one in
``flow/tdfe/pdn.tcl``. Its VDD drop passes the 1.5% share by 0.03%. The own
floorplan check passes on that database (20 of 20, every feed point on a
strap of its net). Sign-off's drc check on the same database, streamed again
by the flow's GDS step (``--only drc``, the same 437 windows), finds no M9.W.5
marker and no rule beyond a stock block's; the markers in the 18 rules that
stock blocks break too rose from 507,239 to 864,956, which the check does not
judge and which were not broken down by rule.

Second ECO round on the routed top, trial (top-ecofix-1)
--------------------------------------------------------

The engine's second ECO round (``flow/common/eco_fix.tcl``, runs/engine-eco.rst)
was run on a copy of top-route-5's final database, with sign-off's SS
extraction of it as the parasitics of both corners, in a work folder of its
own. Its repairs before routing:

.. code-block:: text

   on the routed parasitics  setup +19.71 ps at SS, hold -25.28 ps at FF
   slow clock pins           18 pins over 60 ps at SS given 15 BUFx4 of their own
                             (worst scan_lockup_2_1 174.5 ps; the two far-sink nets of
                             clk_fe, clock-gate cells of the distributor and register
                             port, and 2 reset-stage registers of engine 3)
   repair_design             155 slew misses under the 20% margin: 40 buffers, 46 resized
   hold to 15 ps             72 endpoints, 107 hold buffers
   legalization              208 new, resized or moved cells; wires of 233 of 395 nets
                             destroyed

Its detailed routing was stopped twice, unfinished, to keep memory for the
clean-checkout ``make signoff`` that ran beside it (16 to 17 GB each; once by
hand, once by the watch on free memory): both times in the first iteration,
at 40% (1,343 violations so far) and at 80% (3,218) of it. The router
works through the whole die in an incremental run as well, so a pass
costs about what the first pass of a full routing does. Whether the round
closes the top's hold, data-slew and clock-slew misses is not known.
