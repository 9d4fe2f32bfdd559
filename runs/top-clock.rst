Top clock trees and the engines' clock pins
===========================================

The top's first tree (run top-cts-1) clocked the engines' registers 120 to
640 ps before the top's registers. Part of that is now fixed. The engines are level
with the top's registers to within 8 ps at SS. The spread among the top's own
registers is still 143 ps on ``clk_core`` and 150 ps on ``clk_fe``, and hold
repair did not finish.

Every figure below comes from the frozen RTL of ffa7d58 and the views of a
routed engine. That engine's own registers average 319 ps of ``clk_core``
latency at SS. Its input registers average 315 ps (293 to 351), and the mean of
its view's early and late clock tree paths is 322 ps. The top was placed
without timing-driven global placement (``GPL_TIMING_DRIVEN=0`` on make's
command line) because the timing-driven run of ffa7d58 stopped in the
resizer on the 4,995-pin ``scan_en`` net:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input531/Y: wire step options empty

Cause
-----

The tree builder treats a block with clock tree paths in its view, and every
clock gate, as a macro sink. It builds those sinks a tree of their own and
pads the register tree with delay buffers to match the engines' insertion.
With the old hooks on this placement, the register tree carries a trunk of
four delay buffers (``delaybuf_24_clk_core`` to ``delaybuf_27_clk_core``) and
the top's ``clk_core`` registers arrive at 932 ps on average at SS. The
engines' pins see 421 to 448 ps, so each engine's registers come about 180 ps
before the top registers that talk to them.

Fix
---

``clock_pre.tcl`` now also detaches the engines' ``clk_core`` and ``clk_fe``
pins, so the tree builder sees only the top's registers and clock gates. After
the tree, ``clock_post.tcl`` drives each engine pin from its clock port through
a chain of BUFx12f every 80 um or less. The chain runs up from the port to a
lane 4 um north of the engines, then along the lane to the pin. The engine's
insertion at each corner is read from its Liberty view as the mean of the
early and late clock tree paths. Then two steps bring the engines level:

1. If the farthest engine's chain is still late at SS against the top
   registers' mean arrival less the engine's insertion, buffers go in at the
   tree's root.
2. Each chain is padded at the pin's end until it is level within half a
   buffer's delay.

The chains to engines 0 and 3 are about 450 um long and reach their pins at
277 and 285 ps at SS, so eight buffers went in at the root of ``clk_core``:

.. code-block:: text

   Root of clk_core: 8 delay buffers ahead of 2 tree roots
   Root of clk_fe: 0 delay buffers ahead of 1 tree roots
   Clock of u_engine0/clk_core: 0 delay buffers, -6.0 ps from the top registers at slow, +14.8 at fast
   Clock of u_engine0/clk_fe: 23 delay buffers, -5.9 ps from the top registers at slow, -22.5 at fast
   Clock of u_engine1/clk_core: 8 delay buffers, +5.2 ps from the top registers at slow, +13.3 at fast
   Clock of u_engine1/clk_fe: 17 delay buffers, +1.7 ps from the top registers at slow, -8.1 at fast
   Clock of u_engine2/clk_core: 7 delay buffers, +7.5 ps from the top registers at slow, +14.3 at fast
   Clock of u_engine2/clk_fe: 10 delay buffers, +5.0 ps from the top registers at slow, +1.9 at fast
   Clock of u_engine3/clk_core: 0 delay buffers, +0.9 ps from the top registers at slow, +20.8 at fast
   Clock of u_engine3/clk_fe: 2 delay buffers, -7.4 ps from the top registers at slow, +2.3 at fast

Figures
-------

Both columns use the same placement, after the tree and before repair. They
are timed with placement parasitics and the sign-off constraints (``scan_en``
held at 0), one corner per session. The old hooks are those of ffa7d58, and
the new ones are those of ac839df. The new column's tree was built with
``-balance_levels`` added, and that tree gave the same root and chain figures
as the committed settings did in the full run. Latencies give the mean and the
range of the top's registers. Macros are left out, as in the port budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old hooks
     - ac839df
   * - ``clk_core`` registers at SS (ps)
     - 932 (863 to 1037)
     - 605 (549 to 692)
   * - ``clk_core`` registers at FF (ps)
     - 551 (517 to 606)
     - 373 (336 to 451)
   * - ``clk_fe`` registers at SS (ps)
     - 644 (540 to 694)
     - 635 (538 to 689)
   * - ``clk_reg`` registers at SS (ps)
     - 74 (73 to 75)
     - 74 (73 to 75)
   * - Engine ``clk_core`` pins at SS (ps)
     - 421 to 448
     - 277 to 293
   * - Engines against the top's ``clk_core`` registers, SS / FF (ps)
     - -188 to -162 / -73 to -44
     - -6 to +8 / +13 to +21
   * - Engines against the top's ``clk_fe`` registers, SS / FF (ps)
     - -30 to -6 / -18 to +20
     - -7 to +5 / -23 to +2
   * - Hold endpoints at FF under 0 / under 20 ps
     - 1,084 / 5,112
     - 1,281 / 4,745
   * - Hold WNS at FF (ps)
     - -136.1
     - -153.3
   * - Setup WNS at SS, ``clk_core`` / ``clk_fe`` (ps)
     - -662.2 / -681.3
     - -658.3 / -783.7
   * - Worst clock pin slew, SS / FF (ps)
     - 310 / 300 (``u_engine3/clk_core``)
     - 239 / 210 (a leaf)
   * - Cells (taps and fill aside) / cell area (um2)
     - 27,510 / 4,026.5
     - 27,541 / 4,037.3

The new hooks were also run in full (``do-cts`` on the same placement, run
top-cts-2). Building and padding the chains took about 15 minutes, because
each inserted buffer is followed by a full parasitics estimate and timing
update. Setup repair ended at -319.6 ps on the distributor's dispatch path
(``u_distributor/g_engine[3].u_gate/u_cell/E``). Hold repair found 4,781
endpoints. It was stopped after 33 minutes in all, with 5,078 hold buffers
placed and its worst endpoint stuck at -108.7 ps on
``u_tap_staging/u_fifo/input_data[26]$_DFF_P_/SI``. Its database was not
written.

Open problems
-------------

The hold count is now set by the spread inside the top's own trees. The
earliest ``clk_core`` registers are on the tap staging's gated branches. The
latest hang on weak leaves. For example, ``clkbuf_leaf_123_clk_core_regs``
drives 65 fF, and ``u_tap_staging/take_request_channel[1]`` sees 225 ps of slew
at SS. On ``clk_fe`` the port's net reaches the tree's root in the middle of
the strip through three repair buffers (``wire1739`` to ``wire1741``, about
250 ps at SS). The tap FIFO's gated branches then carry twelve delay buffers.
So the ``clk_fe`` registers average 635 ps at SS, and the chains to the
engines need 52 delay buffers. ``clock_tree_synthesis -balance_levels`` changed
neither spread.

The setup misses of several hundred ps are the same with both hooks. They
come with the placement made without timing-driven mode, and with the
distributor's dispatch path, which crosses the strip three times.

What was not checked: the typical corner, which includes the 60 ps clock slew
limit at TT (the worst pin is already 239 ps at SS), a repaired database,
global routing, and signoff's own clock and port-skew checks.
