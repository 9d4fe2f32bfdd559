Kitalpha-TDFE specification
===========================

Kitalpha-TDFE is the trellis decoder and decision-feedback back end of a
32-channel ATSC 8-VSB demodulator. Each channel arrives as a stream of
equalized samples that still carry post-cursor echoes. The block cancels the
echoes with a decision-feedback equalizer whose decisions come from the
channel's trellis decoders, sends decoded bytes to the FEC and sends error
values to the adaptation engine, which returns new taps.

The design has two levels. The top level ``tdfe`` holds the shared logic and
four copies of the hardened engine partition ``tdfe_engine``
(``u_engine0`` to ``u_engine3``, west to east). Each engine serves eight
channels, one at a time in bursts, and processes one symbol per slot of eight
``clk_core`` cycles, so an engine carries 112.5 Msym/s against the 86.1
Msym/s that eight channels at 10.76 Msym/s need.

Ports and registers are defined in the interface page. This page defines what
the block computes, exactly enough to build a bit-exact model from it. The
reference model in ``model/`` implements it.

Symbol stream
-------------

A channel's stream is made of segments of 832 symbols. Symbol positions 0 to
3 of every segment are segment-sync symbols. In a data segment, positions 4
to 831 are the 828 trellis-coded data symbols, numbered by their data index
``i = position - 4``. A field-sync segment carries no data symbols. In a
broadcast stream every 313th segment is a field-sync segment. The engine does
not rely on that count: a field sync is taken wherever it is marked.

The symbol word marks the first symbol of every segment (segment start) and
the first symbol of each field-sync segment (field sync, always together with
segment start). A field-sync mark without a segment-start mark is ignored,
although the error record still shows it as received.

Channel start and lost symbols
------------------------------

A channel is either waiting or running.

* After a reset of either clock domain, and after a lost symbol, the channel
  is waiting. A waiting channel takes its symbols from its FIFO and discards
  them, and sends no error record and no byte.
* A waiting channel starts on a symbol that carries the field-sync mark. That
  symbol is the channel's start symbol ``S``, and it is position 0 of a
  field-sync segment. Symbols and decisions before ``S`` do not exist for the
  feedback and the decoders.
* A running channel counts positions 0 to 831. A symbol is lost when a
  segment-start mark arrives at a position other than 0, or when position 0
  arrives without one. The channel then restarts: it is waiting again, and if
  the symbol that showed the loss carries a field-sync mark, the channel
  starts on that symbol at once. Every restart after a lost symbol is
  counted in ``CH_RESTARTS``.

The restart is tied to a field sync because the decoder order depends on the
data segment number modulo 3 and the byte phase on the number modulo 4
(each decoder takes 69 symbols a segment), and only a field sync fixes both.

Interleave order
----------------

The data segments after each field-sync segment are numbered ``g`` = 0, 1,
2 and so on. Data symbol ``i`` of data segment ``g`` steps decoder

    k = (i + 4 * (g mod 3)) mod 12

This is the order of the trellis code interleaver of the ATSC digital
television standard (A/53 Part 2), in which the first data symbol of
successive data segments goes to decoders 0, 4 and 8. Each decoder takes 69
symbols of every data segment. A data symbol ``m`` and the data symbol
``m + 12`` (or ``m + 24``) of the same channel always belong to the same
decoder, including across a segment boundary.

Decisions
---------

A decision is a level index ``x`` from 0 to 7 for the level
``L(x) = 2x - 7`` (levels -7 to +7). A decision of a symbol before ``S``
contributes nothing, as if ``L`` were 0.

Every symbol ``n`` has a tentative decision ``d~[n]`` and a history decision
``dh[n]``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Symbol
     - ``d~[n]``
   * - segment sync, positions 0 to 3
     - levels +5, -5, -5, +5 (indices 6, 1, 1, 6), in every segment
   * - field-sync segment, positions 4 to 819
     - two-level slicer on ``z[n]``: +5 (index 6) if ``z[n] >= 0``, else -5
       (index 1)
   * - field-sync segment, positions 820 to 831
     - ``d~`` of the same position of the previous segment, if that symbol
       is at or after ``S``; otherwise the two-level slicer
   * - data symbol
     - newest survivor entry of the best state after the symbol's step

Fixed levels are used only where the segment sync fixes them. The PN
sequences and the mode and reserved symbols of a field-sync segment are
sliced, because the middle PN63 sequence changes sign from field to field and
the reserved symbols have no fixed content. The last 12 symbols of a
field-sync segment repeat the last 12 symbols of the preceding segment, so
those decisions are reused.

For a data symbol ``m``, ``dh[m]`` is fixed when symbol ``m + 12`` is
processed and never changes afterwards. If ``m + 12`` is a data symbol, it
is a step of the same decoder, and ``dh[m]`` is the best state's survivor
entry for ``m`` after that step (depth 1). Otherwise ``dh[m] = d~[m]``. For
every other symbol ``dh[n] = d~[n]``.

Feedback
--------

Taps are 16-bit two's complement values with 14 fractional bits. Samples and
equalized samples have 256 units per level step. The feedback of symbol ``n``
is summed exactly and shifted once.

    T[n] = sum over j = 25..280 of t_j * L(dh[n-j])

    H[n] = sum over j = 1..24, j not in P(n), of a_j * L(d~[n-j])

    W[n] = 64 * y[n] - T[n] - H[n]

``P(n)`` is the set of distances at which the decoder's own earlier symbols
lie. For a data symbol ``n`` it holds each ``j`` of 12 and 24 for which
``n - j`` is a data symbol at or after ``S``. For every other symbol it is
empty.

Each state ``s`` of the decoder that symbol ``n`` steps sees its own
correction from its own survivor:

    Q_s[n] = sum over j in P(n) of a_j * L(q_s(j))

    z_s[n] = sat16(floor((W[n] - Q_s[n]) / 64))

``q_s(j)`` is the entry of state ``s``'s survivor for the step at ``n - j``:
the newest entry (depth 0) for the nearer of the two, depth 1 for the other.
For a symbol that steps no decoder ``z[n] = sat16(floor(W[n] / 64))``.
``sat16`` clamps to -32768 and 32767, and ``floor`` rounds toward minus
infinity (an arithmetic shift right by 6). ``T`` and ``H`` fit in 27 bits and
``W`` in 28 bits with sign.

Trellis code
------------

Each decoder follows the 4-state, rate 2/3 code of 8-VSB. The encoder takes
two bits ``X2`` and ``X1`` per symbol and keeps a precoder bit and two code
bits ``u`` and ``v``:

* ``Z2 = Y2 = X2 xor Y2'``, where ``Y2'`` is the same encoder's previous
  ``Y2`` (precoder),
* ``Z1 = X1``,
* ``Z0 = u``, and then ``u <= v xor X1`` and ``v <= u``.

The symbol's level index is ``4 * Z2 + 2 * Z1 + Z0``. The decoder state is
``s = 2u + v``. From state ``s`` the branch with input bit ``b`` carries
``Z1 = b`` and ``Z0 = u`` and ends in state ``2(v xor b) + u``. ``Z2`` is
uncoded, so each branch carries the parallel pair of indices
``2b + u`` and ``2b + u + 4``, whose levels lie 8 apart.

Branch metrics
--------------

For the branch from state ``s`` with input ``b``, with ``La`` the level of
index ``2b + u`` and ``Lb = La + 8``:

    da = |z_s[n] - 256 * La|,   db = |z_s[n] - 256 * Lb|

The nearer level is chosen: ``Z2 = 1`` if ``db < da``, else 0 (a tie takes
the lower level). The branch metric is
``bm = min(floor(min(da, db) / 32), 127)``, 7 bits without sign.

Add-compare-select
------------------

Path metrics are 10 bits and wrap modulo 1024. They are never rescaled and are
compared by the sign of their 10-bit difference, as in the modulo comparators
of "Low Power, High-Rate Viterbi Decoder Employing the SST (Scarce State
Transition) Scheme and Radix-4 Trellis" (section 3). The metrics of one
decoder never spread by more than 2 x 127 = 254, and a candidate adds at most
127, so every difference that is compared lies within plus or minus 381,
inside the 10-bit range of plus or minus 511.

State ``s' = 2u' + v'`` has the two predecessors ``p0 = 2v'`` and
``p1 = 2v' + 1``. From ``p_v`` the input bit is ``b = u' xor v``. The
candidates are ``c_v = (PM[p_v] + bm(p_v, b)) mod 1024``. With
``delta = (c0 - c1)`` read as a signed 10-bit number, ``p0`` wins if
``delta <= 0`` and ``p1`` wins otherwise. The new metric is the winner's
candidate, and the new survivor of ``s'`` is the winner's survivor with the
branch's level index ``4 * Z2 + 2b + v'`` entered at depth 0.

Best state
----------

The best state is found from the six pairwise comparisons of the four new
metrics, combined in one level of logic, as in Fig. 5 of the same paper. With
``le(i, j)`` true when ``PM[i] - PM[j]`` read as a signed 10-bit number is at
most 0:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Best
     - Condition
   * - 0
     - ``le(0,1) and le(0,2) and le(0,3)``
   * - 1
     - ``not le(0,1) and le(1,2) and le(1,3)``
   * - 2
     - ``not le(0,2) and not le(1,2) and le(2,3)``
   * - 3
     - ``not le(0,3) and not le(1,3) and not le(2,3)``

A tie goes to the lower state number.

Survivors
---------

Each state keeps a register-exchange survivor of 16 entries (depth 0 to 15),
each a 3-bit level index. After a decoder's step, depth 15 of the best state
holds the decision for the step 15 steps back. A decoder's context is its
four metrics and four survivors, its step count and its byte state. At the
channel's start every context is cleared: metrics 0, no valid entries, step
count 0.

Decoded bytes
-------------

From its 16th step after the start on, every step of a decoder puts out the
best state's depth-15 entry ``e``. With ``Z2``, ``Z1`` of ``e``, the decoded
bits are ``X1 = Z1`` and ``X2 = Z2 xor Z2p``, where ``Z2p`` is the ``Z2`` of
the decoder's previous output entry (0 before its first). The dibit
``{X2, X1}`` goes to the decoder's byte. Four dibits make a byte, the first in
bits [7:6].

Each decoder counts its steps since the last field-sync segment, up to 31.
When that count reaches 16 at a step, the entry put out is the decoder's first
step of the field. That dibit starts a new byte, a partial byte then pending is
dropped, and the byte it starts carries the field flag. In a broadcast field
each decoder takes 312 x 69 = 21,528 steps, a multiple of four, so no byte is
dropped there.

Bytes of a channel whose ``dec_en`` is 0 are dropped, and decoding goes on.

Error values
------------

Every symbol from ``S`` on gives an error record, unless the channel's
``err_en`` is 0. For a data symbol, let ``s*`` be the best state after the
step and ``p`` the predecessor it came from. The error is
``e = sat16(z_p[n] - 256 * L(x))``, where ``x = d~[n]`` is the level index
on the branch from ``p`` to ``s*``. For any other symbol
``e = sat16(z[n] - 256 * L(d~[n]))``.

Taps
----

A channel has 24 head taps ``a_1`` to ``a_24`` and 256 tail taps ``t_25`` to
``t_280``. A reset of ``clk_core`` sets every tap of every channel to 0.

New taps arrive as tap sets of 94 tap words. The staging logic accepts a set
only when its words arrive with indices 0 to 93 in order, all for one
channel, with the last flag on word 93 alone.

* A word with index 0 always begins a new set. An incomplete set then pending
  is dropped.
* A word with any other fault (an index that is not the next one, another
  channel, a wrong last flag) drops the set, and later words are discarded up
  to the next word with index 0.
* A word with an index other than 0 that arrives while no set is being
  received counts as one dropped set, and it and the words after it are
  discarded up to the next word with index 0.
* A reset of either domain drops a set that is being received. A set cut by
  a reset of ``clk_fe`` is counted when the next tap word arrives, and the
  words up to the next word with index 0 are discarded without another
  count. A set cut by a reset of ``clk_core`` is not counted.
* Tap words that have not reached staging when ``clk_fe`` is reset are lost,
  and a set or stray word lost wholly that way is not counted. A word
  reaches staging within four ``clk_fe`` cycles of its transfer while a set
  slot is free.

Each dropped set is counted once in ``SETS_DROPPED``. A complete set waits in
one of seven set slots until it is committed.

A set is committed to its channel as one atomic update, only while the
channel is outside its engine's current burst. The delay from a set's last
word to its commit is free. The new taps apply from the
channel's first symbol processed after the commit. A commit is never blocked
by a stalled engine: the engine commits to channels outside its current burst
while it waits for ``err_ready`` or ``dec_ready``. When a newer complete set
arrives for a channel whose older set still waits, the newer one replaces it,
and the older one is counted in ``SETS_REPLACED``. Sets of one channel are
therefore committed in arrival order, and at most one waits per channel.

At most four sets can wait indefinitely (one for each engine's channel in a
burst) and one more can be in reception, so seven slots always leave room.
``tap_ready`` therefore never waits on ``err_ready`` or ``dec_ready``; it
drops only while the tap FIFO is full.

Engine operation
----------------

An engine processes one symbol of its current channel per slot of
``S = ceil(256 / min(TAP_UNITS, 32))`` cycles. In cycle ``c`` of the slot
before symbol ``n``, tap unit ``u`` multiplies ``t_(25+32c+u)`` by
``L(dh[n-25-32c-u])``, so the tail of ``n`` is complete when its slot
begins. The decision loop of a data symbol takes six cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - ``a_1 * L(d~[n-1])``, chosen from the precomputed multiples 1, 3, 5
       and 7 times ``a_1`` with its sign applied, added to
       ``64 * y[n] - T[n]`` less the other shared head terms
   * - 2
     - per-state terms subtracted, ``z_s`` formed
   * - 3
     - branch metrics
   * - 4
     - four two-way add-compare-select operations
   * - 5
     - best state
   * - 6
     - ``d~[n]`` registered

A burst serves one channel. The next channel is chosen one slot ahead,
round-robin from the channel after the current one, among channels with at
least 24 buffered symbols, or among channels with any buffered symbol when
none has 24. A symbol counts as buffered for the choice at most five
``clk_core`` cycles after the engine takes it. A channel with a tap set
offered to or being written by its engine is skipped until the commit ends.
A set offered after the next burst's channel is chosen waits for that burst.
A burst ends after 48 symbols or when the channel's FIFO runs
empty, and an empty FIFO is never read. A burst switch costs one slot, and a
tap commit stalls the datapath for 8 cycles, so the sustained rate is
112.5 x 48 / 49 = 110.2 Msym/s without commits and stays above 100 Msym/s
with a commit in every burst.

.. list-table:: Engine sizing parameter
   :header-rows: 1
   :widths: 20 20 60

   * - ``TAP_UNITS``
     - Slot
     - Use
   * - 32 (default)
     - 8 cycles
     - 112.5 Msym/s, eight channels
   * - 48
     - 8 cycles
     - Legal. The tap macros give 512 bits per cycle, so units beyond 32
       would have no taps to multiply. The engine builds 32 units and
       behaves exactly as at 32

Only multiples of 16 map onto the 16-tap words, and eight channels need at
least 26 units, so 32 and 48 are the only legal values.

Resets
------

Each clock domain has its own reset. Every reset is asserted asynchronously
and released through a synchronizer, and every register other than the
synchronizers resets synchronously. Any assertion of a reset, however short,
resets its domain fully. Every FIFO that crosses clocks is held empty while
either of its domains is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Outcome
   * - ``rst_core_n``
     - Every engine clears its memories: taps, contexts and history. Every
       channel waits for a field sync. Symbols in the FIFOs, error records
       in flight, tap sets in staging and bytes not yet sent are lost.
       Configuration and counters return to their reset values.
       ``sym_ready`` and ``tap_ready`` stay low until the engines have
       cleared their memories, within 256 ``clk_core`` cycles of the reset's
       release plus the synchronizers' latency.
       Register requests are not acknowledged until the core is out of
       reset, and are then served.
   * - ``rst_fe_n``
     - Symbols in the FIFOs, error records not yet sent and a tap set being
       received are lost. Every channel waits for a field sync. Taps,
       complete sets in staging, configuration and counters are kept, and
       bytes already decoded in ``clk_core`` are still sent. ``sym_ready``
       and ``tap_ready`` return within 256 ``clk_core`` cycles of the
       release plus the synchronizers' latency.
   * - ``rst_reg_n``
     - The register handshake returns to idle with ``reg_ack`` low. A write
       whose request had already reached ``clk_core`` is performed, any
       other is not. Registers keep their values.

No port takes a transfer while the logic behind it is in reset: ``sym_ready``
and ``tap_ready`` are low and ``err_valid`` is low while either ``clk_fe`` or
``clk_core`` is in reset, and ``dec_valid`` is low while ``clk_core`` is.
These ports fall at the first edge of their clock after the assertion. A
symbol or tap word taken at that edge is lost, and a record or byte taken
there is one from before the reset.
An access in the first cycle after a reset ends is handled like any other:
it waits for ready, or for ``reg_ack``.

Floorplan and clocking
----------------------

Sizes
~~~~~

Utilization counts standard cells without fill, plus macros and partitions,
over the core less the keep-out, on the final routed database. The engine's
eight macros take 4 x 1556 + 4 x 281 = 7348 um2. Its outline is sized from the
routed cell area of the frozen design (6,500 um2), so the core holds that area
plus the macros at 52%: 26,631 um2 of core, and with the 1.08 um core margin a
die of 27,371 um2 at 1.8:1. On the row and site grid this is a
222.102 x 123.39 um die (27,405 um2, 1.8000:1). The final RTL routes with
6,183 um2 of cells, so its core is 442 rows of 4,036 sites (26,009 um2) inside
that die, inset about 2.1 um on each side, which puts it at 52%. The outlines
of earlier RTL were taken from each synthesis, and the run records give each
one.

The top's core is four engine widths and three 10 um channels wide. Its height
follows from 54% utilization of the engines, the six top macros (2528 um2) and
the top's cells, plus the 40 x 40 um keep-out, which gives a
920.646 x 239.49 um die (220,486 um2).

The floorplan check holds a routed database within one point of 52% (engine)
and 54% (top), and the engine's die within 0.5% of 1.8:1. The die area goals
of the sign-off limits allow 0.5% of the sized die either side in the engine
and 1% at the top. The core is the die less a fixed margin, so for the same
contents these windows move utilization by at most 0.27 points in the engine
and 0.55 points at the top. The window of one point covers that and leaves
0.73 and 0.45 points (about 195 um2 of cells in an engine and 970 um2 at the
top) for the cells that repair, the clock tree and the kit update add or
remove after the outline is fixed.

The die is built from 0.27 um rows and 0.054 um sites. In the engine one row
is 0.22% of the height and of the area, and one site column 0.024% of the
width, so the row count sets how closely the outline meets its aspect. If the
height is one row off its best fit and the width is refitted to the area goal,
the aspect moves by 0.44%. The window of 0.5% accepts that error, but not two
rows refitted the same way (0.87%). The aspect is measured on the die, because
the die is the outline that the top places. The core's own ratio is 1.814:1
because of the margin.

On a database that is not yet routed, such as the placed one that CI checks,
only the upper end of the window (53% and 55%) is checked, because repair, the
clock tree and the hold buffers still add cells.

Engine
~~~~~~

The data flow sets the floorplan. The tap macros stand at the southwest,
mirrored so that their pins face each other across a 64.8 um column that holds
the tap units, the adder tree and the landing registers, about 1,900 um2 of
cells with the hold buffers on the macro inputs. Narrower columns packed its
south half to 80 to 99% cell area after hold repair and left routing overflow
beside the east macro's pins, so the column takes the width that the outline
adds. The history register files stand north of them with their pins
on the column's edges, because the two-row window feeds the same units. The
symbol register files sit in the northwest corner below the ``sym_`` pins. The
context macros stand at the east edge, pins west toward the decoder logic.
Every pin is on the north edge, west to east by interface: ``sym_``, ``tap_``,
the core clock and resets, ``cfg_`` and ``sts_``, ``err_``, ``dec_`` and scan.
The engine is routed on M1 to M6. Its grid has M1 and M2 rails and M5 and M6
straps at a 5.4 um pitch, and its supply pins are on M6.

Top
~~~

The engines stand in one row along the south edge, R0, with 10 um channels.
The top logic fills the strip north of them. Symbols, taps and the error
return enter on the west edge below the keep-out, and decoded bytes leave on
the east edge. The register port, ``clk_reg``, ``clk_core`` and the resets
enter at the mouth of the channel between engines 1 and 2, so the root of the
core tree is at the middle of the strip. Each scan pin sits at the mouth
nearest the chain that it serves: the clk_reg chain's pair with the register
port, chain 0's pair and chain 2's input east of engine 0 (engines 0 and 1,
and the start of the clk_fe chain), and chain 1's pair and chain 2's output
east of engine 2 (engines 2 and 3). The staging macros sit east of the keep-out, and
each error-return register file sits above its engine. The keep-out has a
placement blockage and routing blockages on M1 to M7. The 1.08 um strip
between the south edge and each engine has routing blockages on M1 to M7 over
the engine's width, so nets between the channel mouths are routed through
the channels and north of the row. The top adds M7, M8 and M9 straps, of
which only M8 and M9 cross the keep-out, and joins each engine's M6 supply
pins from M7. At the top M8 and M9 carry supply only, and the floorplan check
fails any signal wire above M7 at the top or above M6 in the engine, and any
signal wire on M1 to M7 in the keep-out or in a strip under an engine.

Clocks
~~~~~~

``clk_core`` drives the engines and the top's core logic, ``clk_fe`` the
front-end side of every crossing, and ``clk_reg`` the register handshake. The
three are asynchronous to each other. Every crossing goes through a
synchronizer of two stages or a Gray-coded FIFO pointer, and its data path is
bounded by a maximum delay of one period of the faster clock. SRAM clock pins
hang on the register tree of their level, not on a tree of their own, and the
top's tree is balanced against the engines' insertion delay from their
timing views. Scan shift runs every clock at 10 ns.

Budgets
~~~~~~~

At the slow corner a ``clk_core`` path has 1111 ps less 33 ps of setup
uncertainty and a 5% derate, about 1020 ps. An SRAM read costs about 240 ps
there, its typical-only view derated by 10%. The kit update raises M1 to M4
capacitance by 10% and bans the smallest inverters and buffers and every SLVT
flop, so the frozen design must keep at least 50 ps of setup slack on
``clk_core`` at the slow corner and 10 ps of hold at the fast corner.

The static drop limit of 3% per rail applies to the sum of both levels,
because an engine's cells are fed through the top's grid. It is shared as
1.0% in the engine, from its M6 supply pins to its cells, and 2.0% at the
top, from the bumps to each engine's supply pins. The shares follow where the
drop was measured on the earlier outlines (217.5 x 121.8 um per engine and
902.1 x 237.1 um at the top): 0.68% on VDD and 0.69% on VSS in the engine
(run engine-eco-9), and 1.4699% on VDD and 1.2901% on VSS at the top (run
top-route-7), so each share held its drop with at least 0.3% to spare. Those
figures do not hold for the new outlines, so both rails are measured again at
each level on them, and the ECO's sign-off measures them with the same limits
after the kit update.
