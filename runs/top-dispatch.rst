Distributor dispatch path
=========================

At the top's first clock tree (run record top-place, RTL 93b27aa) clk_fe
missed by 99.7 ps at SS on the distributor's dispatch path. The path began at
the queue's head pointer, selected the head entry's channel, picked that
channel's registered space bit out of 32, and took the resulting dispatch
decision to each engine's data clock gate, to the engines' valid registers and
back to the head pointer and count. The space bits stand beside their engines
and the queue near the west end, so the path crossed the 890 um strip three
times, and the gates' clock arrived 213 ps before the head register's. The
decision reached a clock gate in the same cycle in which it was formed.

Fix
---

The distributor of bddd3e2 decides one cycle ahead. In each cycle it looks at
the entry that will be at the head in the next one: the entry behind the head
when a symbol leaves, the head itself when none leaves, and the symbol in the
capture register when the queue would be empty. It registers the decision as
one send flag per engine and a dispatch flag. Each send flag drives its
engine's clock gate and valid register straight from the flop, and the
dispatch flag, a local copy of their OR, moves the head pointer and the count.
A symbol still reaches its engine two cycles after it is captured, so the
symbol port keeps one transfer per cycle and the per-channel order.

The space bits are now used one cycle later than before. The top sends a
symbol of a channel only if its ``sym_space`` bit was high three cycles
earlier. At most six symbols of a channel are then in flight beyond what the
bit counts, against the eight of room that the bit promises, and at least two
of the 96 FIFO entries stay free, where three did. The engine port table of the
interface page now says this.

Timing
------

Both RTLs were synthesized and placed with the same copy of the engine's views
(``build/old-engine/views``), each in its own work folder with a frozen copy of
its RTL, with 4 threads:

.. code-block:: text

   make NUM_CORES=4 WORK=$WORK RTL_DIR=$WORK/snap/rtl ENGINE_VIEWS=$WORK/views \
     TDFE_SDC=$SDC SDC_FILE=$SDC -o $WORK/tdfe_engine/views.done top-place

The flow of a53b57c stopped in global placement on both RTLs, at the same
place:

.. code-block:: text

   [INFO GPL-0101]    Iter: 221, overflow: 0.634, keep resizer changes at: 1, HPWL: 440767199
   [CRITICAL RSZ-2008] buffering pin input531/Y: wire step options empty

``input531`` is the port buffer of ``scan_en``, whose net reaches 5,000 scan
enables (117 pins with the scan hooks turned off, which failed the same way).
These two trials therefore read a copy of the functional constraints that
holds ``scan_en`` at 0 by case analysis, as sign-off does. The flow of 2b0e398
keeps ``scan_en`` out of that buffering, and the committed RTL (bddd3e2) was
then placed with the plain command and the flow of 5b4a29e. Each database was
timed at SS with placement parasitics, ideal clocks and the sign-off
constraints.

Before, the dispatch decision went to the gate of engine 2 with 6.8 ps to
spare (trial cs-base, RTL 71cd4ea), carried by four chains of buffers:

.. code-block:: text

   0.0    0.0 ^ u_distributor/head[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  42.6  100.2 ^ u_distributor/place7592/Y (BUFx6f_ASAP7_75t_R)
  ...
  90.0 1493.7 ^ u_distributor/place5651/Y (BUFx6f_ASAP7_75t_R)
  58.8 1552.5 v u_distributor/_1135_/Y (NOR2x1_ASAP7_75t_R)
   0.0 1552.5 v u_distributor/g_engine[2].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
                 6.8   slack (MET)

After, the send flag reaches the same gate through an inverter and three
buffers (run head, RTL bddd3e2):

.. code-block:: text

   u_distributor/g_engine[2].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R) 1530.60  564.96  965.63 (MET)
   u_distributor/g_engine[3].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R) 1536.79  513.36 1023.43 (MET)

The distributor's worst path is now the input of a space register from
``u_engine3/sym_space[1]``, six buffers long, with 530.5 ps to spare. The
decision flops have 760.3 ps (``dispatch``) and 778.9 ps (``send``).

.. list-table::
   :header-rows: 1

   * - Figure (SS, placed, ps)
     - cs-base, 71cd4ea
     - cs, distributor of bddd3e2
     - head, bddd3e2
   * - Distributor gate enables, worst
     - +6.8
     - +944.2
     - +965.6
   * - Distributor endpoints, worst
     - +6.8
     - +615.2
     - +530.5
   * - clk_fe WNS
     - -49.2
     - +28.6
     - -27.2
   * - clk_fe WNS without the scan input
     - +6.8
     - +84.2
     - +82.1
   * - clk_core WNS
     - +45.2
     - +61.2
     - +78.6
   * - Hold WNS, slow
     - +18.5
     - +18.8
     - +18.6

Apart from the distributor, the RTL of trial cs is that of 71cd4ea. The
placed figures leave out the clock tree. At RTL 93b27aa the tree put the gates'
clock 213 ps ahead of the registers', and the gate paths now have more than
four times that to spare.

Verification
------------

The testbench passes all 11 runs on bddd3e2, and the workload still measures
``FIGURE engine_msym_s 108.52``. Coverage stays at 100% of lines (1219) and
branches (472). The mutant check catches 29 of 30 (all modules) and 18 of 20
(control), and its survivors are in the engine.

The new unit bench ``top_distributor_tb`` (``tests/unit/top/run.sh``) drives
the distributor with a model of the engines' FIFOs. It checks the order and
content of every symbol, that no channel is sent a symbol without space three
cycles before, that no FIFO overflows, one transfer per cycle at full rate,
``sym_ready`` low after an edge in reset or without ``engines_ready``, and a
symbol offered in the first cycle after a reset. Of twelve hand-made mutants
of the new logic and its neighbours, the unit bench catches ten and the
top-level testbench eight. The top-level testbench misses a lost reset of the
engines' valid registers and a ``sym_ready`` that ignores ``engines_ready``,
which the unit bench catches. Neither catches a lost reset of ``dispatch`` or
of the send flags, which changes nothing that can be seen, because the reset
synchronizer holds ``link_fe_reset_n`` low for at least two edges and the
second edge clears both.

Not checked
-----------

The fixed top has not been taken through the clock tree or routing. The worst
clk_fe path of all three runs starts at ``scan_in[2]``, whose 833 ps input
delay leaves too little for its wire to a scan flop in the tap FIFO. The next clk_fe
paths, at +82 to +84 ps, run from the error return's merge to the read
pointer of engine 3's error FIFO (``u_error_return/g_fifo[3].u_fifo/read_gray``),
across the strip, and may not survive the tree. The tap staging's per-engine
word gates take an enable decoded from two registers on clk_core, and were
not looked at.
