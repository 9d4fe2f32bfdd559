Engine with macro clock buffers, fifth and sixth routing
========================================================

Both routings start from the tree step and global routing that were run
with a buffer on each macro clock pin (7380018, runs/engine-route-4.rst,
engine-cts-7 and engine-grt-5), on the fourth routing's placement (RTL
a3722d5).

Fifth routing
-------------

``make NUM_CORES=12 engine-finish`` at 9214664, 2026-12-21, beside the top's
build on the fourth engine (runs/top-route-2.rst), on 3 and then 8 threads.

.. code-block:: text

   iteration    0      1     2    3   4   5   6   7   8   9 ... 52
   violations 14,465 3,098 2,430 259  86  74  12  12   2   2 ...  2

Pin access and iterations 0 to 8 took 82 minutes. The last 2 violations are M3
spacings between clknet_0_u_tap_memory/g_landing[3].gated_clk, which has the
tree's double-spacing rule, and a VDD via pad (at 98.69, 26.71 and 98.69,
27.25 um). The router spent its stubborn-tile iterations on them, each
longer than the one before. The run was stopped in its 53rd iteration, after
2 h 30 min at 2 violations, without writing a database. The flow now stops
detailed routing at its 15th iteration at both levels (0ac0d2c), and the ECO
stage's routing does too (625380e). The fourth routing reached 0 at its
15th.

Sixth routing
-------------

``make NUM_CORES=12 engine-finish`` at 0ac0d2c, alone on the machine after
the first 20 minutes. The router gave the fifth routing's counts exactly,
and stopped at its 15th iteration with the same 2 violations, after 1 h 22
min (11 h 50 min of CPU time). The final stage then stopped in its report:
OpenSTA's SPEF reader rejected the name of a macro clock buffer's net,
``u_symbol_buffer_g_macro\_1\__u_regfile_u_macro_rclk_clock`` (STA-1670),
whose escapes macro_clocks.tcl kept when it mapped the brackets to '_'.
Since e21b24f the final reports of both levels drop such escapes (24 net
and instance names on the engine). The final stage then ran again on the
same routed database and wrote the GDS (8 minutes); its report gives no
slack, since the flow skips the report metrics, and no sign-off has run on
it.

Slew misses that the ECO is for
-------------------------------

The fourth routing's 7 data slew misses at SS all lie on one net and its
neighbours in the context memory. u_context_memory/net4068 runs from a
placement buffer (place4072, BUFx2) 86 um east to one AO32 input. On the
routed database it has 40.9 fF of wire, routed as a staircase of about 300
M2 and M3 segments with a few on M4 to M6, and 546 ps of slew at the AO32
pin. On the fifth routing's placement-stage estimate (placement parasitics
on the globally routed database, the same placement) the same pin has
146 ps, so the repair before routing, with its 20% slew margin, could not
see it. The ECO's repair reads the routed parasitics.

ECO stage reworked
------------------

Both earlier ECO runs (engine-eco-1 and engine-eco-2) stopped with DRT-1231
on u_channel_state/g_channel[3].kept[36]$_DFF_P_/D. A probe ran the ECO
script up to its legalization on the fourth routing's database
(``build/probe/eco_probe.tcl``, not committed) and listed the cells within
2 um and one row of that register: none was new, resized or moved. The
router's first pass in the second run took 2 h 49 min of CPU time, against
3 h 00 min for the full routing's first pass, so destroying only the
changed nets' wires did not save time either.

Since dcd3af0 the stage destroys every signal wire after its repair and
routes the block again from the incremental global route's guides, as the
routing stage does, and it keeps the routing as it is when the repair
changes no cell. It has not been run yet.
