Engine clock tree and repair
============================

The first clock tree run stopped in the hook before the tree:

.. code-block:: text

   source /work/main/flow/tdfe_engine/clock_pre.tcl
   Error: cts.tcl, 6 pin objects do not have a instance property.

The hook also relied on ``all_registers -clock_pins``, which gives only one of
the two clock pins of each register file. It now searches the memories' pins
for a clock, and detached all 12 (four ``clk``, four ``wclk``, four ``rclk``).

The second run (``make engine-cts``, RTL 17094a0, flow 610526b) went through.
Its netlist key holds the digests of 17094a0's sources, which add the clock
gates of the wide registers to b268a95.
The tree builder saw only flops and the RTL's clock gates; after it, each memory
clock pin went onto the nearest leaf of its own clock:

.. code-block:: text

   Detached 12 macro clock pins
   Clock of u_tap_memory/g_macro\[0\].u_sram/u_macro/clk on clknet_leaf_10_clk_core_regs
   Clock of u_symbol_buffer/g_macro\[0\].u_regfile/u_macro/wclk on clknet_leaf_8_clk_fe
   Clock of u_symbol_buffer/g_macro\[0\].u_regfile/u_macro/rclk on clknet_leaf_45_clk_core_regs
   [INFO RSZ-0046] Found 1497 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4523 hold buffers.
   worst slack max 3.46
   worst slack min 15.02

Slack is with placement parasitics, propagated clocks and both corners loaded,
after the SDC was read again with the tree built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - After the tree and repair
   * - Cells (taps aside)
     - 44,706
     - 52,482
   * - Cell area (um2)
     - 5,997
     - 6,540
   * - Utilization
     - 
     - 47.9%
   * - Setup WNS (ps)
     -
     - +3.5
   * - Hold WNS (ps)
     -
     - +15.0

The RTL had added clock gates since the outline was sized, so utilization
stays 4 points under the specification's 52%. The outline should be sized again
once the RTL settles, from the cell area after the tree (6,540 um2 here gives
(6,540 + 7,348) / 0.52 = 26,708 um2 of core, about 222 x 123 um).

Not run yet: global and detailed routing, and the views for the top.

Second outline, RTL eb1f675
---------------------------

The engine was placed and its tree built again on the outline sized from the
synthesis of eb1f675 (run record engine-synth), 214.812 x 119.34 um:

.. code-block:: text

   make RTL_DIR=build/snap/57cef80/rtl engine-cts
   Detached 12 macro clock pins
   [INFO RSZ-0046] Found 1276 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2477 hold buffers.
   worst slack max 3.78
   worst slack min 15.00

The macros kept their places relative to the core's edges, and the run took
10.5 minutes from the floorplan. At placement the router's estimate had 4.4% of
the tiles over capacity, as on the larger outline. Timing below is at the slow
corner with placement parasitics; after the tree, clocks are propagated and the
flow's hold figure covers both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - 17094a0, tree
     - eb1f675, placed
     - eb1f675, tree
   * - Cells (taps aside)
     - 52,482
     - 36,170
     - 42,531
   * - Cell area (um2)
     - 6,540
     - 4,853
     - 5,435
   * - Utilization
     - 47.9%
     - 49.4%
     - 51.7%
   * - clk_core setup WNS (ps)
     - +3.5
     - +108.1
     - +3.8
   * - clk_fe setup WNS (ps)
     -
     - +550.5
     - +560.4
   * - Hold WNS (ps)
     - +15.0
     - +11.9 (slow)
     - +15.0

Utilization is 51.7% against the specification's 52%, and the cells are 1.77
times the estimate of 24,000. The cell area grew 8.6% over synthesis, a little
less than the 10% that the outline allows for.

The worst clk_core path after the tree runs from ``u_sequencer/phase_select[2]``
to the write data of context macro 0 (``wd_in[20]``), 3.8 ps to spare. That
macro's clock pin went to ``clkbuf_leaf_8_clk_core``, a leaf of the branch that
feeds the clock gates, so it is clocked at 189 ps while the flops see about
350 ps. Every read from a macro is registered at once and keeps 676 ps or more,
so a later macro clock would gain setup on the write paths, at the cost of
hold buffers on the macro inputs.
