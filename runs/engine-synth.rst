Engine synthesis and outline
============================

The engine was synthesized at the specification's clocks (``clk_core`` 1111 ps,
``clk_fe`` 1666 ps) with the slow (WC) libraries, LVT and RVT cells, LVT flops,
hierarchy kept down to every module, no full-adder map and ``-noabc`` for the
coarse passes. ``DFFHQx4`` is barred, because it has no scan twin.

First synthesis
---------------

The first synthesis ran on the engine RTL while it was still being written
(before 15ec2e0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesized
   * - Instances
     - 24,000
     - 73,064
   * - Flops
     - 3,000
     - 5,572
   * - Cell area (um2)
     - 3,900
     - 8,523

The 53 instances of ``engine_tap_unit`` (32 tail units and 21 in the head)
held 34,768 of the cells: each 19-bit add or subtract and its negation was
mapped as a parallel-prefix adder with buffering, about 650 cells a unit.

Synthesis at b422d9b
--------------------

After the RTL moved the tail and head products to carry-save partial products,
the netlist of b422d9b holds 53,045 instances and 6,784 um2 of cells
(the tool's ``Chip area`` 13,955 um2 with the 7,348 um2 of macros).

The outline is sized from this synthesis. Cells are expected to grow by about
15% through repair, the clock tree and hold buffers on the macro inputs, so the
core is (6,784 x 1.15 + 7,348) / 0.52 = 29,134 um2. At 1.8:1 with a 1.08 um
margin on each side the die is 232.308 x 129.06 um and the core
230.148 x 126.900 um (470 rows).

The first outline, 246.888 x 137.16 um, came from the first synthesis and was
used for one placement (engine-gplace-1 in the run table).

Placement of b422d9b in the first outline
-----------------------------------------

Global placement (``3_3_place_gp.odb``) on the 246.888 x 137.16 um outline, timed
with placement parasitics, ideal clocks and no timing repair yet:

.. code-block:: text

   worst slack max -186.3
   worst slack min -10.4
   tns max -8196.4

The worst clk_core paths all end in ``u_head/shared_sum`` and
``u_head/shared_carry``. The worst starts at ``u_sequencer/phase[1]``, passes
the head's tap selection (``u_head/_10986_`` to ``u_head/_18968_``, about 500 ps),
a shared partial product (``u_head/g_shared[3].u_shared``) and the carry-save
sum (``u_head/u_shared_sum``, eleven XOR and majority levels), and arrives at
1247 ps against 1061 ps required. Register retiming of the selection, or a
stage between the partial products and the carry-save sum, is needed in the
RTL. The clk_fe paths meet with 72 ps to spare (the symbol files' mask inputs),
and the Gray-pointer crossings take under 300 ps of their 1111 ps bound.

Synthesis at eb1f675 and the second outline
-------------------------------------------

The engine RTL had no commit for 15 minutes after eb1f675, which clock-gates
the wide enabled registers, channel state, FIFO pointers and queues, and
narrows the survivors. It was synthesized from a copy of that tree
(``make RTL_DIR=build/snap/57cef80/rtl engine-synth``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - 17094a0
     - eb1f675
   * - Cells (macros aside)
     - 24,000
     - 44,706
     - 37,968
   * - Flops
     - 3,000
     - 
     - 4,887
   * - Clock gates
     - 
     - 
     - 56
   * - Cell area (um2)
     - 3,900
     - 5,997
     - 5,003

The cells stand at 1.58 times the estimate. The carry-save tree of the tail's
first stage (``u_adder_tree.u_first``, 6,301 cells) and the head (5,492) are
the largest units.

The clock tree run of 17094a0 grew the cell area by 9.1% over synthesis, and
routing adds a little more, so the outline allows 10%. With the taps (about
105 um2) and the macros' 7,348 um2, the core is
(5,003 x 1.10 + 105 + 7,348) / 0.52 = 24,916 um2. At 1.8:1 with a 1.08 um
margin the die is 214.812 x 119.34 um (434 rows) and the core
212.652 x 117.18 um, 24,919 um2.
