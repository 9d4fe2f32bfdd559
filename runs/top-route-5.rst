Top routing on the engine's final views (top-route-5)
=====================================================

``make NUM_CORES=15 top-finish`` from top-grt-5, on the views of the ECO's
eighth run (engine-eco-8), then ``make signoff SIGNOFF_ARGS="-j 14 --record"``
at 9d3e32c. Every stage before it was done, so make ran the engine's sign-off,
the top's sign-off and ``scripts/own_checks.sh`` in one invocation, on a build
folder that was not clean.

Detailed routing repeated top-route-4 violation for violation (12,389, 1,870,
1,263, 32, then 0), in 57 minutes on 15 threads (10 h 29 min CPU), against
2 h 45 min for top-route-4 on a busier machine. The layout picture is byte for
byte the same as top-route-4's, so runs/pictures/top-route-4.png stands for
both.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN tdfe_engine (not signed off): 25 passed; open: clocks, electrical
   FAIL  drc          3 of 4 items passed, 1898 s
           fail rule/M9.W.5: 164 of 'Max. width of M9 : 2000nm' at (446.58, 118.53) in tdfe, ...
   OPEN  slack        hold/func/FF: -0.025283 ns, 4 of 10836 endpoints miss (u_engine1/rst_link_fe_n)
   OPEN  electrical   slew/func/SS: 22 pins over; worst u_register_port/wire15690/A 0.4296 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 159.88 ps (at most 60), scan_lockup_2_1/CLK; 9 of 4913 pins over
   OPEN  ir           drop/VDD: 2.2843 % (at most 1.5), 16 mV at u_engine2 (564.729, 59.757)
                      drop/VSS: 1.9484 % (at most 1.5), 13.6 mV at u_engine1 (337.305, 62.073)
   OPEN  levels       tdfe_engine: build/signoff/tdfe_engine/report.json says OPEN
   SIGNOFF FAIL tdfe (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels

crossings, constrained, equiv, rtl, LVS, routing, gatesim, power (283.6 mW)
and mutants pass, so the entries removed after top-route-4 were the ones that
had failed those groups. Setup at SS passes at +19.7 ps.

Causes
------

DRC. The M9 straps are 4.2 um wide, and the kit's deck allows at most 2.0 um
(M9.W.5). The same grid was on top-route-4, whose failing drc check was not
read. The grid needs M9 at 2.0 um with 1.0 um spacing.

Hold. The four misses are reset and valid paths from top registers into
engines 1 and 3 on clk_fe. The flow's own extraction gives the same -25.3 ps
as sign-off, and the global route's estimate gave +34.7 ps on the same path.
The engine's clock lag against the top registers that face it, on placement
parasitics and on the routed SPEF of the same database:

.. list-table::
   :header-rows: 1

   * - Engine clock pin
     - Placement, slow / fast (ps)
     - Routed, slow / fast (ps)
   * - ``u_engine0/clk_fe``
     - +27.3 / -16.3
     - +74.3 / +14.7
   * - ``u_engine1/clk_fe``
     - +4.7 / -6.0
     - +57.0 / +32.5
   * - ``u_engine2/clk_fe``
     - +9.2 / -3.7
     - +51.8 / +31.3
   * - ``u_engine3/clk_fe``
     - +4.9 / +5.3
     - +57.9 / +49.4
   * - ``u_engine1/clk_core``
     - +20.7 / -8.3
     - +21.9 / -6.5

The clk_fe engines come out 40 to 50 ps later than the tree step levelled
them, all four by about the same amount, while clk_core stays within 20 ps.
The common part is the clk_fe port's trunk: four long-wire buffers that
placement put between the port and the register tree's root, on M4 nets of
about 120 um with the tree's double spacing. They extract at 0.099 fF/um
against the estimate's 0.172, so the register tree is timed late before
routing, while the engine chains branch off at the port ahead of the trunk.
Lowering the clock wire capacitance of the estimate for the whole tree moves
clk_core away as far as it brings clk_fe in (0.10 fF/um: clk_core engines
+31 to +62 ps at slow), so the trunk has to become common to both sides.

Data slew. The 22 pins lie on nets that detailed routing laid on M2 in the
1.08 um strip between the die's south edge and the engines, from one channel
mouth to the next (``u_register_port/net15690``: 221 um on M2 between two
long-wire buffers, part of the clk_reg scan chain).

Clock slew. The 9 pins hang on two leaf nets whose far-sink buffer stands at
the centre of sinks 119 and 155 um apart (``clknet_leaf_42_clk_fe_regs`` with
``scan_lockup_2_1``, ``clknet_leaf_28_clk_fe_regs`` with ``scan_lockup_2_3``),
the same fault as the engine's landing bank.

Drop. Both rails are worst in an engine's middle, next to a bump of its net.
Each bump is one 4.2 um feed point. With three feed points along the strap
under a 16 um pad (``scripts/bumps.tcl`` trial, ``signoff run --only ir`` on
the same database), the drop is 1.9924% on VDD and 1.6389% on VSS, still over
the 1.5% share.

Own checks
----------

.. code-block:: text

   top-floorplan passed (20 of 20; utilization 54.0%, widest channel 10.014 um, keep-out clear)
   top-slvt      passed (0 of 35,958 instances)
   top-port-skew FAIL, 26 items: worst clk_fe 188.3 ps at SS (bar 83.3), clk_core 68.7 ps (bar 55.5)
   flat-timing   MISS: setup at SS met (clk_core +19.7, clk_fe +72.8 ps), hold at FF clk_fe -32.5 ps
                 on 4 endpoints, worst into u_engine1/link_fe_reset_n
   top-cap-margin (M1-M4 +10%): setup clk_core 19.7 -> -10.0 ps, hold clk_fe -25.3 -> -24.7 ps
   flat-cap-margin (both levels +10%): setup clk_core -10.0 ps (2 endpoints), hold clk_fe -31.9 ps

The top's port skew and flat timing both show the clk_fe lag above. Against
top-route-1, flat setup went from -66.4 to +19.7 ps and the port-skew misses
from 73 to 26 of 96.
