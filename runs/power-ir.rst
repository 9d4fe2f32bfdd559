Power and static drop, and the engine's register pairing
========================================================

Power and static drop
---------------------

Sign-off now takes its activity from the testbench's workload run and feeds
each level's grid where it is really fed. Both levels count the same window of
the run, 14,200 to 156,000 ns, which is the throughput window of the workload
case without its start-up and drain. If that case changes, the window in both
configurations must follow it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - Supply sources
     - Macro power
   * - ``tdfe_engine``
     - 440 points a rail on the M6 supply pins, where the top's M7 straps
       land by V6 vias every 10.8 um (at ``u_engine0``'s place)
     - Liberty, plus the specification's 3 mW per 64x256 and 1.5 mW per
       128x64
   * - ``tdfe``
     - flip-chip bumps on the M9 straps, on a 43.2 um grid with VDD and VSS
       alternating (53 and 52 bumps)
     - Liberty, plus 2 mW per 256x64 and 1.5 mW per 128x64. Each engine
       draws the power of its own whole run at its M6 pins.

The top's analysis ends at the V6 vias on the engines' pins, and the engine's
starts there, so the two drops add up to the drop at a cell. Fed over its whole
M6 pins, the engine would hold its M6 straps at the supply, and their drop
would count at neither level. The top reads the engine's power from
``build/signoff/tdfe_engine/report.json``, the run of ``make signoff``, so a
partial run cannot stand in for it.

Engine
~~~~~~

The engine was measured on the routed engine of RTL eb1f675 (``6_final.odb``
and ``6_final.spef``, before scan and the wider tap column), through a work
folder of links to its files:

.. code-block:: text

   signoff run signoff/tdfe_engine.toml -D work=WORK --only power,ir -j 2
   PASS  power        4 of 4 items passed, 796 s
           pass annotated: 100 % (at least 95), of 133066 pins
           pass total: 61.24 mW on the run test=workload, mode func, corner TT
           note: activity is counted from 14200 to 156000 ns of the run's 170146
   PASS  ir           2 of 2 items passed, 1145 s
           pass drop/VDD: 0.93743 % (at most 1.5), 6.56 mV at u_history/g_macro[1].u_regfile/u_macro (83.87, 69.168)
           pass drop/VSS: 0.76429 % (at most 1.5), 5.35 mV at u_history/g_macro[1].u_regfile/u_macro (83.87, 68.784)

The run took 19 minutes. Of the 61.24 mW, the eight macros draw 46.94 mW,
combinational cells 7.39 mW, the clock tree 3.53 mW and the flops 3.38 mW
(leakage 1.06 mW in all). signoff adds the specification's macro power to
Liberty's own figure for each macro (2.6 to 2.9 mW per 64x256, 4.2 to 5.0 mW
per 128x64), so a 64x256 counts with 5.6 to 5.9 mW and a 128x64 with 5.7 to 6.5
mW, more than the specification's figures. Every figure here is an estimate,
because the macros have only a typical view and the database is an old one.
Power is at the typical corner, signoff's default, and leaves out glitches.

A second run on the same database, fed over the whole M6 pins, shows what the
sources do:

.. list-table::
   :header-rows: 1

   * - Sources
     - Power (mW)
     - Drop VDD
     - Drop VSS
     - Time
   * - V6 vias (the configuration)
     - 61.24
     - 0.937%, 6.56 mV
     - 0.764%, 5.35 mV
     - 19 min
   * - Whole M6 pins
     - 61.24
     - 0.571%, 4.00 mV
     - 0.547%, 3.83 mV
     - 11 min

Fed over the whole pins, the drop reads 40% low. The engine keeps 0.56 points
of its 1.5% share. A third run, over the whole workload, was stopped before it
finished and was not repeated, so what the window adds to the power is not
measured.

Top
~~~

The top is not routed, so its power and drop were not run. ``signoff validate
signoff/tdfe.toml`` passes, and the bump points lie on the M9 straps of the
placed top's grid. With four engines at about 61 mW and about 35 mW at the top,
each rail carries about 400 mA at 0.7 V, or 7.5 mA a bump. signoff gives M8 and
M9, for which the kit states no resistance, M7's 0.401 ohm per square, so a 1.6
um strap has 0.25 ohm/um. A rough resistor model of the top's M7 to M9 straps
with these bumps gives 20 to 22 mV (2.8 to 3.2%), against the top's 1.5%, and
widening M8 to 2.0 um and M9 to 4.0 um, both at a 10.8 um pitch, brings it to
1.1 to 1.4%. This is an estimate only, and the top's first ir run decides.

Not run: the top's power and drop, the engine on its current database, and
power at the slow corner, where leakage is about seven times higher.

Register pairing in rtl
-----------------------

The engine's ``rtl:registers`` check failed on the old engine as on the first
full run:

.. code-block:: text

   signoff run signoff/tdfe_engine.toml -D work=WORK --only rtl -v
   OPEN  rtl          5 of 6 items passed, 196 s
           fail registers: 464 of 4960 registers' next states differ from the RTL: u_head.g_correction[0].term[0], ...
           note: 68 registers of the RTL have no partner: u_head.lane_tap[1][14], ...
           note: 160 registers of the final netlist have no partner: u_head.head_tap[0][16], ...

The cause is in synthesis. ``head_tap``, ``lane_tap`` and ``lane_decision`` in
``engine_head`` are unpacked arrays written only at constant indices, which
Yosys takes as memories. The flow's ``synth`` runs ``memory_share``, which
merges write ports at adjacent addresses into wide ports, and
``opt_mem_widen``, and ``memory_map`` then names each flop by its wide word.
signoff reads the RTL without that step, so it names each flop by its own
word:

.. list-table::
   :header-rows: 1

   * - Array
     - RTL, as signoff reads it
     - Synthesized netlist
   * - ``head_tap [1:24]``
     - ``head_tap[1]`` to ``[24]``, 16 bits each
     - ``head_tap[0]`` (bits 16 to 31), ``[1]`` to ``[11]`` (32 bits),
       ``[12]`` (bits 0 to 15)
   * - ``lane_tap [5]``
     - ``lane_tap[0]`` to ``[4]``, 16 bits each
     - ``lane_tap[0]``, 80 bits
   * - ``lane_decision [5]``
     - ``lane_decision[0]`` to ``[4]``, 3 bits each
     - ``lane_decision[0]``, 15 bits

A netlist flop ``head_tap[k][b]`` holds tap ``2k + b/16``, bit ``b mod 16``.
Where the names coincide they pair the wrong taps (the netlist's
``head_tap[1][0]`` is a_2, and pairs with the RTL's a_1), and every register
that a tap feeds then differs: the multiples, the lanes, the shared sum, the
feedback and the correction terms. Equivalence with the synthesized netlist
and the gate-level bench pass because the fault is only in the names.

Declared as packed arrays, the three are plain vectors. Yosys infers no memory
from them, and both sides name each flop by its bit of the vector:

.. code-block:: systemverilog

   logic [24:1][15:0] head_tap;
   logic [4:0][15:0]  lane_tap;
   logic [4:0][2:0]   lane_decision;

No other line changes, since every use indexes them the same way. Each of the
two RTL versions was synthesized by the flow into a work folder of its own
(``make engine-synth`` with ``RTL_DIR`` and ``WORK``), and ``rtl`` was run on
its synthesized database:

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl:registers
     - Flops, clock gates
     - Cells
   * - eb1f675
     - 464 of 4,960 differ, 128 s
     - 4,887, 56
     - 37,968
   * - eb1f675, three packed arrays
     - 5,023 of 5,028 proved, the other 5 on 64 random runs of 20,000 cycles
       with no difference, 451 s
     - 4,887, 56
     - 38,032

The 64 more cells are mapping differences, 53 of them in ``u_history``, whose
RTL did not change. The change waits for the next RTL change, since the engine
is being routed from the current RTL.
