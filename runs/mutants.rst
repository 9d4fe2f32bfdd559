Mutant check of the testbench
=============================

The mutant check (``signoff run signoff/tdfe.toml --only mutants``) first ran
on the seven bench runs of 166df31 and failed. Seven of the 30 mutants drawn
over all modules survived, and two of the 20 drawn in control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 425 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors showed four gaps in the bench. Only three channel counters were
read back, and only a few channels ever restarted. No run kept a light channel
waiting behind a full one, so the choice of the next burst by fill level went
unchecked. The output queues never held more than two entries, because ready
was either high or random at one half. Most taps were zero, so a fault in a
tap unit or tap word showed only for the few distances that carried an echo.

Tests added
-----------

Every channel of every run now has its own taps with a nonzero value at each
distance from 1 to 280, and the channel's echoes are whole tap steps, so the
taps still cancel them exactly. Most runs end by reading ``CH_SYMBOLS``,
``CH_RESTARTS`` and ``CH_COMMITS`` of all 32 channels and the three set
counters against the model. Four runs were added:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``counters``
     - Lost symbols on all 32 channels (a segment start or field sync inside
       a segment, position 0 without its mark, stray field-sync marks),
       one to three commits per channel, then every counter.
   * - ``scheduling``
     - Each channel number in turn is the one busy channel of all four
       engines while a light channel holds 10 symbols, which must not be
       taken while the busy channel keeps 24 or more. A set for the busy
       channel must then commit while its FIFO stays full.
   * - ``queues``
     - Ready high about one cycle in 16 on ``dec_ready`` and then on
       ``err_ready``, so the byte and record queues of every engine stay
       full while bytes complete on consecutive symbols after a field sync.
   * - ``edges``
     - Samples on and next to the midpoints between parallel levels (the
       ``Z2`` choice and its tie), the slicer threshold, branch metric steps
       and full scale, on channels with zero taps (``z`` equals the sample)
       and with taps in multiples of 64 (each state's ``z`` moves by whole
       units).

The bench command ``WAIT_SENT`` used to count the words of the phase before a
queued one, so it returned at once in every phase after the first. It now
waits for the queued phase to start.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 44 18

   * - Number
     - Change
     - Answer
     - After
   * - 9
     - ``engine_head`` lane 3 takes bit 2 of the oldest ring entry as 1 in
       the fifth sum cycle
     - None possible. That lane is at distance 25, beyond the head, so its
       tap is masked to zero, and a zero tap gives the bias for any decision.
     - Left the draw when the head was changed in e513357; it survived all
       eleven runs on the earlier netlist
   * - 10
     - ``filled`` of one channel of engine 3 takes ``excluded`` uninverted
     - ``scheduling``: the light channel is taken early, and a waiting set
       never commits while its channel is full
     - Caught
   * - 11
     - ``history_write`` also for symbols of a waiting channel
     - None possible. A waiting channel writes only the slot 11 symbols
       before its last symbol. It runs again only from a field sync, which
       restarts its count at 0, and every slot is rewritten 12 symbols after
       its own symbol and first read 25 symbols after it.
     - Survives
   * - 12
     - Context bit 127 (state 1, depth 13, ``Z0``) stuck at 0
     - None possible. ``Z0`` beyond depth 1 reaches no output: bytes use
       ``Z2`` and ``Z1`` of depth 15, and the decisions, errors and per-state
       terms use depths 0 and 1.
     - Survives
   * - 14
     - Bit 1 of the upper distance stuck at 1 in the compare of state 2,
       input 1
     - None possible. Between the two levels the distances add to 2048, so
       their difference is even, and the compare could only flip at a
       difference of 2, where the upper distance is 1023 and bit 1 is already
       1. The same holds for every sample and all eight branches.
     - Survives
   * - 16
     - ``CH_SYMBOLS`` of channel 11 counts every symbol of engine 1
     - Counter read-back at the end of the runs
     - Caught
   * - 30
     - ``CH_RESTARTS`` of channel 24 never counts, nor clears
     - Counter read-back, and restarts on every channel in ``counters``
     - Caught
   * - 99
     - Every pushed byte also written to one fixed queue entry of engine 2
     - ``queues``
     - Caught
   * - 106
     - ``latched_full`` loaded in every cycle except the first sum step
     - None possible. The live flag changes only when the next symbol is
       classified, at the end of the last sum step, so the flag of one cycle
       earlier equals the latched one in every step that uses it.
     - Survives

After
-----

The check was run again on the bench of 5f5178a, with the RTL as it stood
after b7a4bef. Changes to the RTL in between moved the draw a little, so
mutant 9 and the old control mutant 99 are no longer drawn.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 768 s
     all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
     survivor 11 (all), 12 (all), 14 (all): as above
     survivor 92 (control): engine_tap_memory.sv:49: bit 2 of a constant inverted in 'if (reset) begin', ... word_count
     survivor 109 (control): engine_head.sv:102: 'sum_step && sum_cycle == 3'd0' inverted ..., latched_full

Control survivor 109 is the old 106. Control survivor 92 sets the reset value
of the tap word count to 4. A take always clears the count before the first
word of a set arrives, so the value is never used. The run at b209c80 proved
this mutant equivalent, and this run, which took 768 s on a loaded machine
instead of 427 s, left the proof undecided.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 166df31
     - b209c80
     - 5f5178a
   * - Mutants caught, all modules
     - 23 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
     - 18 of 20
   * - Line and branch coverage
     - 99.8%, 99.8%
     - 100%, 100%
     - 100%, 100%
   * - Bench runs, wall time of all runs
     - 7, 10.6 s
     - 11, 18.8 s
     - 11, 16.2 s

The wall times come from the bench check on a shared machine and move by a
few seconds with its load. A second draw (``--seed 2``) on the bench of
b209c80 also passed, 27 of 30 and 20 of 20. Its survivors are the second stage of engine
1's link reset synchronizer without reset (one cycle later in reset), one
staging slot that is never free (six slots still cover the four sets that can
wait and the one in reception), and bit 2 of the tap FIFO's read pointer seen
in ``clk_fe`` stuck at 0 (``tap_ready`` drops early, no word is lost). None
of them changes a value that the specification fixes, so no test was added
for them.
