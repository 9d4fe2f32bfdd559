Interface
=========

This page gives every port and register of ``tdfe`` and of its engine
partition ``tdfe_engine``, with the outcome wherever two requests can meet on
one address or resource. The signal processing that produces the data is
defined in the specification.

All data interfaces use valid/ready. A transfer happens in a cycle of the
interface's clock in which both valid and ready are high. Once valid is high,
the sender holds valid and data until the transfer. Every top-level port is
registered next to its pin, so ready and valid outputs come straight from
flip-flops.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - Core clock, 900 MHz (1111 ps).
   * - ``clk_fe``
     - in
     -
     - Front-end clock, 600 MHz (1666 ps).
   * - ``clk_reg``
     - in
     -
     - Register port clock, 100 MHz (10 ns).
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low, asserted asynchronously.
   * - ``rst_fe_n``
     - in
     - async
     - Front-end domain reset, active low.
   * - ``rst_reg_n``
     - in
     - async
     - Register domain reset, active low.
   * - ``sym_valid``
     - in
     - clk_fe
     - A symbol is offered on ``sym_data``.
   * - ``sym_ready``
     - out
     - clk_fe
     - The block takes the offered symbol.
   * - ``sym_data[31:0]``
     - in
     - clk_fe
     - Symbol word, see `Symbol word`_.
   * - ``tap_valid``
     - in
     - clk_fe
     - A tap word is offered on ``tap_data``.
   * - ``tap_ready``
     - out
     - clk_fe
     - The block takes the offered tap word.
   * - ``tap_data[63:0]``
     - in
     - clk_fe
     - Tap word, see `Tap word`_.
   * - ``err_valid``
     - out
     - clk_fe
     - An error record is offered on ``err_data``.
   * - ``err_ready``
     - in
     - clk_fe
     - The adaptation engine takes the record.
   * - ``err_data[31:0]``
     - out
     - clk_fe
     - Error record, see `Error record`_.
   * - ``dec_valid``
     - out
     - clk_core
     - A decoded byte is offered on ``dec_data``.
   * - ``dec_ready``
     - in
     - clk_core
     - The FEC takes the byte.
   * - ``dec_data[15:0]``
     - out
     - clk_core
     - Decoded byte word, see `Decoded byte word`_.
   * - ``reg_req``
     - in
     - clk_reg
     - Register request, four-phase handshake.
   * - ``reg_ack``
     - out
     - clk_reg
     - Register acknowledge.
   * - ``reg_write``
     - in
     - clk_reg
     - 1 for a write, 0 for a read. Stable while ``reg_req`` is high.
   * - ``reg_addr[15:0]``
     - in
     - clk_reg
     - Byte address, bits [1:0] ignored. Stable while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - clk_reg
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_rdata[31:0]``
     - out
     - clk_reg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - shift
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[3:0]``
     - in
     - shift
     - Scan chain inputs, sampled only while ``scan_en`` is high. In
       functional operation they carry no data and have no setup budget.
   * - ``scan_out[3:0]``
     - out
     - shift
     - Scan chain outputs, read only while ``scan_en`` is high. In
       functional operation they carry no data and have no setup budget.

Symbol word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Sample ``y``, two's complement, 256 units per level step of 1 (so
       level +7 is 1792).
   * - [20:16]
     - Channel 0 to 31. Bits [20:19] select the engine, bits [18:16] the
       channel inside it.
   * - [21]
     - Segment start: 1 on the first symbol of every segment.
   * - [22]
     - Field sync: 1 on the first symbol of a field-sync segment (together
       with bit 21).
   * - [31:23]
     - Reserved, ignored.

Tap word
~~~~~~~~

A tap set holds the 280 taps of one channel and is sent as 94 tap words with
indices 0 to 93 in order. Tap number ``3 * index + k`` is carried in field k.
Taps 0 to 23 are the head taps a\ :sub:`1` to a\ :sub:`24`, taps 24 to 279
are the tail taps t\ :sub:`25` to t\ :sub:`280`, and taps 280 and 281 are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Tap ``3 * index``, two's complement, 2\ :sup:`14` units per 1.0.
   * - [31:16]
     - Tap ``3 * index + 1``.
   * - [47:32]
     - Tap ``3 * index + 2``.
   * - [54:48]
     - Word index 0 to 93.
   * - [59:55]
     - Channel 0 to 31.
   * - [60]
     - Last: 1 on word 93 and on no other word.
   * - [63:61]
     - Reserved, ignored.

Error record
~~~~~~~~~~~~

One record is sent for every symbol of an enabled channel from the channel's
start (see the specification), in the channel's symbol order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Error ``e``, two's complement, 256 units per level step, saturated.
   * - [18:16]
     - Decision level index of the symbol (level ``2 * index - 7``).
   * - [19]
     - Data symbol: 1 if the symbol stepped a trellis decoder.
   * - [20]
     - Segment start, as received.
   * - [21]
     - Field sync, as received.
   * - [26:22]
     - Channel.
   * - [31:27]
     - Zero.

Decoded byte word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - Decoded byte, first decoded symbol in bits [7:6].
   * - [12:8]
     - Channel.
   * - [13]
     - Field flag: 1 on each decoder's first byte of a field.
   * - [15:14]
     - Zero.

Engine partition ports
----------------------

``tdfe_engine`` has one parameter, ``TAP_UNITS`` (default 32), which the top
never overrides. Its resets are synchronous and come already synchronized
from the top. Channel numbers at the engine are the three low bits of the
top-level channel.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_fe``
     - in
     -
     - Clocks, as at the top.
   * - ``rst_core_n``
     - in
     - clk_core
     - Core domain reset: clears every memory, taps included. Its
       ``clk_core`` outputs fall within three ``clk_core`` cycles.
   * - ``rst_fe_n``
     - in
     - clk_fe
     - Front-end domain reset.
   * - ``rst_link_core_n``
     - in
     - clk_core
     - Low while either domain is in reset. Resets the core half of the
       symbol FIFOs and restarts every channel. The tap interface and
       status outputs go on, and a record already made may still be sent.
       Asserted within one cycle of its clock after either domain reset;
       it and ``rst_link_fe_n`` need no order.
   * - ``rst_link_fe_n``
     - in
     - clk_fe
     - Low while either domain is in reset. Resets the front-end half of
       the symbol FIFOs. Asserted within one cycle of its clock after either
       domain reset; it and ``rst_link_core_n`` need no order.
   * - ``sym_valid``
     - in
     - clk_fe
     - A symbol for this engine is on ``sym_data``. Taken in every cycle in
       which it is high.
   * - ``sym_data[20:0]``
     - in
     - clk_fe
     - {field sync, segment start, channel[2:0], sample[15:0]}.
   * - ``sym_space[7:0]``
     - out
     - clk_fe
     - Bit c: channel c's FIFO has room for at least 8 more symbols. Low
       during reset and until the memories are cleared. A symbol shows in
       the bit three cycles after it is taken, and the top sends a symbol of
       channel c only if the bit was high three cycles before, so at most
       six symbols of the channel are in flight beyond what the bit counts.
   * - ``tap_avail[7:0]``
     - in
     - clk_core
     - Bit c: a complete tap set for channel c waits in staging.
   * - ``tap_take``
     - out
     - clk_core
     - One-cycle pulse: the engine takes the set of ``tap_take_channel``.
   * - ``tap_take_channel[2:0]``
     - out
     - clk_core
     - Channel of the set taken, valid with ``tap_take``.
   * - ``tap_wvalid``
     - in
     - clk_core
     - A word of the taken set is on ``tap_wdata``. The 35 words of the set
       follow ``tap_take`` in order, after any delay and with any gaps. The
       engine takes no other set until all 35 have arrived, and the top
       drops ``tap_avail`` for the taken set at once.
   * - ``tap_wdata[127:0]``
     - in
     - clk_core
     - Eight taps, the lowest-numbered in bits [15:0]. Words 0 to 2 carry
       taps 0 to 23 (head), words 3 to 34 carry taps 24 to 279 (tail).
   * - ``err_valid``, ``err_ready``, ``err_data[31:0]``
     - out, in, out
     - clk_core
     - Error records, as at the top with channel bits [26:25] zero.
   * - ``dec_valid``, ``dec_ready``, ``dec_data[15:0]``
     - out, in, out
     - clk_core
     - Decoded bytes, as at the top with channel bits [12:11] zero.
   * - ``cfg_dec_en[7:0]``
     - in
     - clk_core
     - Per channel: send decoded bytes.
   * - ``cfg_err_en[7:0]``
     - in
     - clk_core
     - Per channel: send error records.
   * - ``sts_ready``
     - out
     - clk_core
     - The engine has cleared its memories and runs.
   * - ``sts_symbol``, ``sts_symbol_channel[2:0]``
     - out
     - clk_core
     - One-cycle pulse per symbol taken from the FIFO, waiting or running,
       and its channel.
   * - ``sts_restart``, ``sts_restart_channel[2:0]``
     - out
     - clk_core
     - One-cycle pulse when a channel restarts after a lost symbol, and its
       channel.
   * - ``sts_commit``, ``sts_commit_channel[2:0]``
     - out
     - clk_core
     - One-cycle pulse when a tap set is committed, and its channel.
   * - ``scan_en``
     - in
     - shift
     - Scan shift enable.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - shift
     - Chain 0 is clocked by clk_core, chain 1 by clk_fe.

Registers
---------

Registers live in ``clk_core``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block performs the
access and raises ``reg_ack`` (with ``reg_rdata`` for a read), the host drops
``reg_req``, and the block drops ``reg_ack``. A new request may start once
``reg_ack`` is low. Addresses not listed read 0 and ignore writes, and writes
to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x54444645.
   * - 0x0004
     - ``STATUS``
     - RO
     - Bits [3:0]: engine 3 to 0 has cleared its memories and runs.
   * - 0x0008
     - ``SETS_COMMITTED``
     - RO
     - Tap sets committed, all channels, 32 bits, wrapping.
   * - 0x000C
     - ``SETS_DROPPED``
     - RO
     - Tap sets dropped as incomplete or faulty, 32 bits, wrapping.
   * - 0x0010
     - ``SETS_REPLACED``
     - RO
     - Waiting tap sets replaced by a newer set of the same channel.
   * - 0x0100 + 4c
     - ``CH_CONFIG[c]``
     - RW
     - Bit 0 ``dec_en`` and bit 1 ``err_en`` of channel c, both 1 after
       reset. Bits [31:2] read 0.
   * - 0x0200 + 4c
     - ``CH_SYMBOLS[c]``
     - RO
     - Symbols of channel c taken from its FIFO, waiting or running, 32
       bits, wrapping.
   * - 0x0300 + 4c
     - ``CH_RESTARTS[c]``
     - RO
     - Restarts of channel c after a lost symbol, 16 bits, wrapping.
   * - 0x0400 + 4c
     - ``CH_COMMITS[c]``
     - RO
     - Tap sets committed to channel c, 16 bits, wrapping.

Counters and configuration return to 0 (``CH_CONFIG`` to 3) on a reset of
``clk_core`` only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A tap set for a channel that is in a burst
     - The set waits in its slot and is committed after the burst ends.
       The burst keeps the old taps.
   * - A second complete set for a channel whose first set still waits
     - The second replaces the first, which is counted in
       ``SETS_REPLACED``.
   * - A tap word with a missing or repeated index
     - The set is dropped and counted in ``SETS_DROPPED``. Words are
       discarded up to the next word with index 0. A repeated index 0
       starts a new set.
   * - Sets for several channels that can all be committed
     - The order between channels is free. Each engine commits one set at a
       time.
   * - A write to ``CH_CONFIG[c]`` during a burst of channel c
     - The burst in progress keeps the old setting. Bursts that begin after
       the write use the new one.
   * - A read of a counter while it counts
     - The value is the count before the ``clk_core`` cycle in which the
       read is performed. The 32 bits are read in one cycle, so they are
       consistent.
   * - A write and a count in the same cycle
     - Counters are read-only, so the write is ignored.
   * - Error records and bytes of different channels
     - The order between channels, and between engines, is free. Within a
       channel, error records come in symbol order and bytes in the order
       in which they are completed.
   * - ``rst_core_n`` alone in the middle of a transfer
     - ``sym_ready``, ``tap_ready`` and ``err_valid`` fall at the first
       ``clk_fe`` edge, ``dec_valid`` at once. A tap set cut short is
       dropped. A register request is held until the core leaves reset.
   * - ``rst_fe_n`` alone in the middle of a transfer
     - The front-end ports drop ready and valid at once. A tap set cut
       short is dropped and counted when the next tap word arrives.
   * - ``rst_reg_n`` alone in the middle of a transfer
     - ``reg_ack`` falls at once. A write that had reached ``clk_core`` is
       performed.
   * - An access in the first cycle after a reset ends
     - It is handled as at any other time: a valid waits for ready, and a
       request is acknowledged once the core is out of reset.
