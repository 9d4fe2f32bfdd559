Top routing on the engine's final views (top-route-4)
=====================================================

``make NUM_CORES=9 top-grt`` then ``make NUM_CORES=15 top-finish`` at 381c649,
on the views of the ECO's fifth run (engine-eco-5): global route 0 overflow,
setup +38.3 ps and hold +6.6 ps estimated, 1,194 hold buffers; detailed
route 12,389, 1,870, 1,263, 32, then 0 violations (2 h 45 min, 29 h 43 min
CPU); GDS written. Picture: runs/pictures/top-route-4.png.

Complete sign-off (``signoff run signoff/tdfe.toml --out build/signoff/tdfe
-j 14 --record``): SIGNOFF FAIL tdfe, 21 passed (equiv, rtl, lvs, bench,
power, mutants among them); failed: crossings, drc, slack, constrained; open:
ir, clocks, electrical, levels. Setup at SS passes (the pending setup row is
stale); hold -25.3 ps at FF on 4 endpoints and -15.3 ps at TT on 1
(u_reset/g_engine[1].u_link_fe_stage to u_engine1/rst_link_fe_n); data slew
0.4296 ns at SS on 22 pins (u_register_port/wire15690/A). The drc, ir,
constrained and clocks details were not read before the landing, and
signoff/pending was not yet brought up to this run. Own checks: top
floorplan 20 of 20 (utilization 54.0%, widest channel 10.014 um, keep-out
clear), SLVT 0%.

signoff/pending after this run: the rows for setup at SS, the unconstrained
lockup latches, the engines' asynchronous scan outputs and the two 'tool:'
rows of equiv and rtl are removed, and so is the [[crossing]] entry for the
engines' scan outputs in signoff/tdfe.toml, which matched nothing once the
engines' views carried their scan arcs. crossings, slack and constrained
failed on these; that is read from the groups' pass counts and the pending
rows, not from the checks' details, which were lost with the build folder
when the machine was replaced. The hold, slew, clock-slew, drop and levels
rows now name this run.
