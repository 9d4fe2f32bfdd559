Both levels on the narrower engine core, in make's order (engine-route-13, engine-eco-16, top-route-12)
=======================================================================================================

RTL 028e45e, unchanged. Flow: the engine's core of 442 rows of 4,036 sites
in the same die (5db43c0), a 250 ps transition limit on the engine views'
inputs (06b8b72), no non-default rule on the top's clock delay nets at global
routing (a9eee51), and the top finish's repair round without non-default
rules (9b0d443). The build folder of make-order-15 was still there; the
engine was built again from its floorplan, and the top from synthesis, on
2026-12-25.

Engine to GDS (engine-route-13)
-------------------------------

``make NUM_CORES=15 engine-impl-views`` from 15:30 to 16:14 (synthesis
reused), beside a 6-thread diagnostic routing of top-route-11's repair round
(below). Global routing gave 367,702 um, as the trial of this core did.
Detailed routing ended with **0 violations** after 8 passes, 27 min 41 s:

.. code-block:: text

   11976, 1664, 1257, 52, 2, 1, 5, 0

On the routed parasitics the timing ECO started at setup +62.07 ps at SS and
hold +17.24 ps at FF (engine-route-12: +54.95 ps and +1.95 ps).

The implementation views were written again at 16:33 with the input
transition limit of 06b8b72 (190 inputs of each corner's view).

Engine timing ECO (engine-eco-16)
---------------------------------

``make NUM_CORES=5 engine-views`` from 16:37 to 18:33 (a first start at
16:15 was stopped at 16:35 with the top's first build, which it shared a
process group with). Round 1 changed 14 cells and routed every signal net
again (44,297 nets): 12305, 1754, 1278, 65, 8, 8, 0; its view after the LVT
pass (0 cells) gave setup +67.57 ps at SS and hold +15.32 ps at FF. Round 2
changed 12 cells (the wires of 12 nets destroyed): 550, 340, 337, 1, 1, 0.
Round 3 started at +67.36 ps and +15.04 ps, changed nothing and removed no
supply via stack: 164, 164, 164, 0. The engine is routed with **0
violations** at every round.

.. image:: pictures/engine-eco-16.png
   :alt: Engine after its timing ECO (engine-eco-16): macros outlined, standard cells grey

Engine sign-off (engine-eco-16)
-------------------------------

``signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine -j 5
--record`` at 58db964, from 18:38 to 18:58, beside the top's detailed
routing: **SIGNOFF PASS tdfe_engine: 28 passed**; not applicable: frozen,
antenna, rebuilt, levels, faults, record.

.. code-block:: text

   setup/func/SS   +67.47 ps, u_sequencer/phase_select[5] to u_head/g_correction[0].term[19]
   hold/func/FF    +15.13 ps, u_symbol_buffer/u_sync_fe/data_out[6] to u_symbol_buffer/g_write[2].word[3]/SI
   setup/shift/SS  +2.6738 ns, scan_en to u_tap_memory/taps[43]/SE
   slew/func/SS    0 pins over; worst 0.256 ns (at most 0.32)
   clock slew, TT  38.4 ps (at most 60), 0 of 4,878 pins over
   port skew, SS   clk_core 27.0 ps (at most 55.5), clk_fe 9.1 ps (at most 83.3)
   drop            VDD 0.849%, VSS 0.735% (at most 1%), from 3,762 and 3,910 feeds
   power           60.02 mW on the workload at TT
   mutants         96.7% of all (29 of 30), 95% of control (19 of 20)
   die, core       27,405 um2, 26,009 um2

The drop and power figures are estimates: the SRAMs have typical-only views.
The own floorplan check on the final database (``make CHECK_STAGE=6_final
engine-check-floorplan``) passes 14 of 14, with utilization **51.93%**
(6,159 um2 of cells and 7,348 um2 of macros over 26,009 um2).

Mutant 10 of engine-eco-15's draw (``u_sequencer.excluded[7]`` stuck at 0)
is caught now, by the bench case ``burst_limit`` (a4107be). Mutants 14 and 94
survive; the README gives the reading of the RTL by which neither changes an
output.

Engine feeds
------------

``make feeds`` on top-route-12's floorplan. The engine's M6 straps now start
at x 2.106 um and y 2.643 um, so 23 VDD and 23 VSS points of the top's V6
vias inside the engine's outline lay on the top's own straps, not on the
engine's pins; ``scripts/engine_feeds.tcl`` now keeps only vias on an M6 shape
of the engine's pin: 3,762 VDD and 3,910 VSS feeds (before: 3,956 each on
the wider core).

Top to global routing (top-route-12)
------------------------------------

A first ``make NUM_CORES=10 top-route`` at 16:16 was stopped in synthesis at
16:33, when the engine views' inputs got their transition limit; it ran again
from 16:36. The placement resize found 59 slew violations and
inserted 262 buffers in 56 nets. Global routing ended with 0 overflow, but
the incremental route after the stock repair (112 buffers in 72 nets)
stopped with GRT-0116: one gcell beside engine 2's ``clk_fe`` pin,
(467.97, 127.68) to (468.54, 128.25), counted 209 vertical tracks of 21.
Its sources were the nets between the nine stacked delay buffers that level
engine 2's ``clk_fe`` and the ``scan_en`` leaf beside them; the delay nets
carried the tree's non-default rule. Three trials of the stage in scratch
folders, 4 to 6 threads:

.. code-block:: text

   as built, -allow_congestion      same gcell, 209 of 21
   rule off the 70 delay nets       no overflow; setup +59.52 ps, hold +19.37 ps
   rule off the delay and chain nets  no stop

With the first fix in ``flow/tdfe/route_pre.tcl`` (a9eee51), ``make
NUM_CORES=10 top-route`` again from 17:30: global routing 0 overflow,
489,106 um (top-route-11: 481,053 um), 767 hold buffers in its repair, and
on the global routes after it setup **+59.52 ps** and hold **+19.37 ps**
(top-route-11: -12.43 ps and +19.15 ps).

Top detailed routing
--------------------

From 17:38 to 19:09 on 10 threads, beside the engine's ECO: **0
violations** after 9 passes:

.. code-block:: text

   14156, 1911, 1411, 66, 23, 19, 16, 16, 0

The own floorplan check on 5_route.odb, run alone, passes 23 of 23, with
utilization 54.09%.

The repair round's routing on top-route-11, read again
-------------------------------------------------------

Before this build, top-route-11's repair round (460 changed cells, 428 nets)
was routed again in a scratch session for two passes with a DRC report, 6
threads: 7957 and 1221 violations, as in the finish. Of the 1,221, about 670
were M1 and M2 spacings at existing clock wires, mostly on the register
port's gated counter clocks (``g_channel[*].gated_clk``), which the round had
not changed; 251 were V5 cut spacings, nearly all on the nets of the round's
halfway buffers. 319 of the 460 changed cells stood within 3 um of the
engines' north edge. A session of its own read the slew at every input on
the routed parasitics: 492 engine inputs over 250 ps, up to 891 ps, which no
limit checked, since the engine views gave their inputs none. Hence 06b8b72
and 9b0d443.

Top finish (top-route-12)
-------------------------

``make NUM_CORES=10 top-finish`` from 19:09 to 19:38, on engine-eco-16's
final views. On the extracted routing the repair round started at setup
+11.66 ps at SS and hold -10.38 ps at FF, with 2 pins over the slew limit
(top-route-11: 42). It gave 7 clock pins over 75 ps at SS 6 buffers of their
own, repaired slew with 61 buffers in 62 nets, put 1 buffer halfway along a
slow net (top-route-11: 205) and inserted 79 hold buffers; 147 cells new,
resized or moved (top-route-11: 460), the wires of 143 of 290 nets destroyed.
The non-default rule was taken off 310 nets. Its routing, in one run:

.. code-block:: text

   1916, 76, 37, 1, 1, 0      (7 min 27 s for the first pass, 17 min in all)

with no violation on M1 (top-route-11's first pass: 7957, 27 min).

.. image:: pictures/top-route-12.png
   :alt: Top after its finish (top-route-12): four engines along the south edge, the top's cells north of them

Top sign-off (top-route-12)
---------------------------

A first ``signoff run signoff/tdfe.toml --out build/signoff/tdfe -j 10
--record`` at 19:41 failed electrical, slack and clocks only on six pending
rows of the earlier layouts under which nothing failed any more (hold at FF
and TT, data slew at SS, TT and FF, clock slew at TT); it was stopped, the
rows were removed, and the run started again at 19:47 (58db964 and the
removal). It ended at 20:26: **SIGNOFF FAIL tdfe: 26 passed; failed:
macros, drc, lvs**.

.. code-block:: text

   setup/func/SS   +9.08 ps, u_output_merge/engine_ready[0] to u_engine0/dec_ready
   hold/func/FF    +4.60 ps, u_register_port/g_engine[0].u_symbols count[26] to count[21]/SI
   hold/func/TT    +22.97 ps; hold/func/SS +22.75 ps
   setup/shift/SS  +1.4178 ns, scan_en to u_engine3/scan_en
   slew            0 pins over at SS, TT and FF; worst 199.3 ps at u_engine3/tap_wdata[115] (at most 250)
   clock slew, TT  55.8 ps (at most 60), 0 of 4,913 pins over
   drop            VDD 1.4617%, VSS 1.3343% (at most 2%)
   power           281.5 mW on the workload at TT
   mutants         96.7% of all, 90% of control; coverage 100% of 1,232 lines and 474 branches
   macros          lef/tdfe_engine: 10 differences from the LEF that the layout was made with (obstructions)
   lvs             gds/cells: tdfe_engine is not drawn as in its library; the connections were not traced
   drc             gds/cells as lvs; rule/M6.AUX.3: 208 markers at y 122.14 um (447 of 2,232 windows)

The causes are in the README and in signoff/pending.

Engine kit update (engine-kitupdate-4)
--------------------------------------

``make NUM_CORES=5 engine-kit-views`` from 19:05 to 19:32, beside the top's
finish: 0 of the 29 banned cells in the engine, so the routing stood. With
the scaled rules the repair round started at setup +49.83 ps at SS and hold
+15.45 ps at FF, changed 10 cells (the wires of 14 nets destroyed) and
routed them: 291, 137, 136, 1, 0. ``signoff run signoff/tdfe_engine_eco.toml
--out build/signoff/tdfe_engine-kitupdate -j 5 --record`` (restarted at
19:47 without the utilization row in signoff/pending): **SIGNOFF PASS
tdfe_engine-kitupdate: 29 passed**, setup +49.86 ps at SS, hold +15.50 ps at
FF, utilization 51.934%, 6 cells added.

Own checks run one by one
-------------------------

- ``make top-port-skew`` on top-route-12 with engine-eco-16's insertion:
  FAIL, 24 of 96 items over the bar; worst clk_fe 184.6 ps at SS at
  u_engine0's rst_ interface (two top registers at 468.6 and 601.1 ps),
  clk_core 69.0 ps at FF at u_engine1's err_ interface.
- ``scripts/flat_timing.sh`` with both levels' final netlists and sign-off
  parasitics: MISS; setup at SS -39.8 ps on 4 clk_core endpoints (TNS
  -69.2 ps), worst into u_engine0/u_output/g_byte[2].u_gate/u_cell/ENA;
  clk_fe +106.3 ps, clk_reg +744.2 ps; hold at FF +4.6 ps clk_core, +7.7 ps
  clk_fe, +20.0 ps clk_reg.
- Floorplan checks: the engine's on its final database (14 of 14, 51.93%),
  the top's on 5_route.odb (23 of 23, 54.09%).

Not run: the top's kit update and its sign-off, the other own checks
(chains, SLVT, shift simulation, four-state, capacitance margin), the
hand-off, and a clean-checkout ``make signoff``.
