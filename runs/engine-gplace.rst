Engine global placement
=======================

The engine ran through global placement (``make engine-gplace``) three times on
the real RTL, the third time inside the first full CI run (``bash .ci/run`` in a
fresh clone of 8616f31, ``8 passed, 0 failed`` in about 17 minutes). Timing
below is at the slow corner with placement parasitics and ideal clocks, before
any timing repair, which the flow makes after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-gplace-1
     - engine-gplace-2
     - engine-gplace-3
   * - RTL
     - b422d9b
     - f88d805
     - c8f0b00
   * - Outline (um)
     - 246.888 x 137.16
     - 232.308 x 129.06
     - 232.308 x 129.06
   * - Cells (taps aside)
     - 55,038
     - 54,662
     - 54,316
   * - Utilization
     - 43.0%
     - 48.7%
     - 48.7%
   * - Setup WNS / TNS (ps)
     - -186.3 / -8196
     - -160.9 / -6342
     - -5.3 / -41
   * - Hold WNS (ps)
     - -10.4
     - -11.4
     - -9.7
   * - Density overflow
     - 0.098
     - 0.099
     - 0.099
   * - Tiles over routing capacity
     - 4.26%
     - 4.82%
     - 4.78%

In the second outline the flow check first failed on an illegal macro:

.. code-block:: text

   check_flow: FAIL macro u_symbol_buffer/g_macro\[0\].u_regfile/u_macro lies outside the core
   check_flow: FAIL macro u_symbol_buffer/g_macro\[1\].u_regfile/u_macro lies outside the core

``place_macro`` had snapped the symbol files upward onto the track grid, 0.024 um
past the core's top edge. They now stand a row lower, and on engine-gplace-2 the
flow check is clean and the floorplan check gives ``9 passed, 0 failed``.

Worst paths
-----------

On clk_core every path over the period ends in the shared head sum
(``u_head/shared_sum[*]`` and ``u_head/shared_carry[*]``), the worst at 1222 ps
against 1061 ps required. It starts at ``u_sequencer/phase[1]``, selects the
shared taps and decisions, forms a partial product
(``u_head/g_shared[*].u_shared``) and adds it in the carry-save tree
(``u_head/u_shared_sum``) in one cycle. RTL e513357 moves the selection a
cycle ahead, and the next run will show what that gains.

On clk_fe the worst path runs from ``sym_data[16]`` (a channel bit) to the
symbol files' ``wmask_in`` with 68 ps to spare (58 ps in engine-gplace-3), so the symbol inputs reach the
macros without a register next to the engine's pins. The Gray-pointer
crossings take under 300 ps of their 1111 ps bound.

Not run yet: resizing, detailed placement, the clock tree and timing repair.
