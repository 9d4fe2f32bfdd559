Scan insertion
==============

Scan is inserted by two odb scripts that the flow calls from its hooks.
``flow/common/scan_swap.tcl`` rebuilds every ``DFFHQN`` flop as the ``SDFH``
flop of the same size and threshold voltage, under its own name. Both cells
have only ``QN``, so the swap is pin for pin and the function is unchanged.
``SE`` goes to ``scan_en`` and ``SI`` to the flop's own ``D`` until the
chains are stitched. A ``DFFHQx4`` (barred in the flow) would get an inverter
on ``QN`` that drives its old ``Q`` net. The top's 42 reset synchronizer
flops (``DFFASRHQN``) have no scan twin and stay out of the chains.

``flow/common/scan_stitch.tcl`` runs after the placement without I/O, finds
each scan flop's clock port through clock gates and buffers, and strings each
domain's flops in horizontal bands, north to south, alternating direction. A
synchronizer's first stage (a flop whose ``D`` comes from a flop of another
domain) is stitched just before its second stage, so no chain ends on it and
it feeds only that stage. At the top, a chain enters each engine's chain
through a ``DLLx1_ASAP7_75t_R`` lockup latch on the launching clock, open while
the clock is low. The ties that held the scan outputs low in the RTL are
removed and each ``scan_out`` is driven by a buffer. Gated-clock flops stay in
their domain's chain, because every clock gate has ``SE`` on ``scan_en`` and is
open in shift. The stitch script checks this, and it stops with an error on
unplaced or unswapped flops, a clock it can't trace, or a first stage without
a second.

Every ``SDFH`` stage inverts, and a lockup latch adds neither a cycle nor an
inversion, so a chain of odd length returns its input inverted.

Chains
------

Both levels were scanned on copies in ``build/scan/``: the engine's
``3_1_place_gp_skip_io.odb`` and the top's ``3_3_place_gp.odb`` (RTL
da21da1), with ``scripts/scan/scan_netlist.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Path
     - Length
     - Output
   * - tdfe_engine
     - 0
     - clk_core
     - 4701 flops
     - 4701
     - inverted
   * - tdfe_engine
     - 1
     - clk_fe
     - 291 flops
     - 291
     - inverted
   * - tdfe
     - 0
     - clk_core
     - 1924 top flops, ``u_engine0`` chain 0, ``u_engine1`` chain 0
     - 11,326
     - not inverted
   * - tdfe
     - 1
     - clk_core
     - 1918 top flops, ``u_engine2`` chain 0, ``u_engine3`` chain 0
     - 11,320
     - not inverted
   * - tdfe
     - 2
     - clk_fe
     - 1010 top flops, chain 1 of each engine, west to east
     - 2174
     - not inverted
   * - tdfe
     - 3
     - clk_reg
     - 54 flops
     - 54
     - not inverted

The engine has 113 synchronizer first stages (its two Gray pointer
synchronizers) and the top 75, each paired with its second stage. The two
clk_core chains at the top share its flops west and east of the middle, and
each needs about 11,300 shift cycles.

Cells and area
--------------

Standard cells without taps and ties, before and after scan:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops swapped
     - Cells added
     - Area before (um2)
     - Area after (um2)
     - Added
   * - tdfe_engine
     - 4992
     - 0
     - 5985.64
     - 6349.56
     - +363.92 (+6.1%)
   * - tdfe
     - 4906
     - 12 (8 latches, 4 buffers)
     - 3246.63
     - 3606.32
     - +359.69 (+11.1%)

Each swap adds 0.0729 um2 (an ``SDFHx1`` is five sites wider than a
``DFFHQNx1``). At the engine the two output buffers replace the two buffers
that followed the ties. The top's share is larger because registers are
almost half of its cell area. Timing and hold buffers after scan are not measured yet.

Shift simulation
----------------

``scripts/scan/shift_sim.py`` simulates the scanned netlist in Icarus with the
kit's cell models and the macro models in ``rtl/macros``, every clock at
10 ns and ``scan_en`` high, and compares each ``scan_out`` with its
``scan_in`` one chain length later. The kit's flop models have no
clock-to-output delay, so a flop behind a clock gate would take its
neighbour's new value. The script gives flop and latch outputs 20 ps in a
copy of the sequential models under the work folder.

::

    python3 scripts/scan/shift_sim.py --netlist build/scan/engine/scanned.v --top tdfe_engine \
      --chains build/scan/engine/chains.txt --work build/scan/engine/sim
    shift_sim: chain 0 passes: 256 bits out after 4701 stages
    shift_sim: chain 1 passes: 4666 bits out after 291 stages
    shift_sim: PASS, 2 chains

The run took 9 minutes for 4957 cycles. With one link cut (the ``SI`` of
``u_context_memory/decoder_context[219]`` tied low) it fails with exit 1:

::

    shift_sim: chain 0 FAILS: 126 of 256 bits wrong, first at cycle 4703 (1); no delay up to the expected length matches
    shift_sim: chain 1 passes: 4666 bits out after 291 stages
    shift_sim: FAIL 1 of 2 chains

A missing netlist also fails (``shift_sim: FAIL no netlist bad/engine_cut.v``,
exit 1). The stitch script stops on a database without scan flops
(``scan_stitch: no scan flops; run scan_swap.tcl first``) and on one whose
flops are not placed (``scan_stitch: 4992 scan flops are not placed``).

The top's chains were not simulated. Flat, the top is about 205,000 cells and
its longest chain 11,326 cycles, which would take Icarus well over an hour;
the script takes the engines' netlist and chain list with
``--partition tdfe_engine:NETLIST:CHAINS``.

Verilator
~~~~~~~~~

The script now runs Verilator by default (``--simulator icarus`` keeps the old
path). Its cell models come from Yosys ``read_liberty`` on the kit's RVT TT
Liberty files. ``read_liberty`` leaves out the clock gates, so the script
writes a model of each ICG cell: a latch open while ``CLK`` is low holds
``ENA | SE``, and ``GCLK`` is ``CLK`` and the latch. The flops carry no delay,
because Verilator settles the clock tree and the gates before it updates any
flop. Each partition module is compiled once for all its instances.

On the engine routed from a3722d5 (9:45 netlist):

.. list-table::
   :header-rows: 1

   * - Simulator
     - Compile
     - Shift
     - Result
   * - Verilator
     - 105 s
     - 0.1 s
     - both chains pass (4,573 and 305 stages)
   * - Icarus
     - 5 s
     - 398 s
     - both chains pass
   * - Verilator, one link cut
     - 108 s
     - 0.2 s
     - chain 0 fails, exit 1

With the ``SI`` of ``u_adder_tree/partial_rows[21]`` (flop 2,286 of chain 0)
tied low:

::

    shift_sim: chain 0 FAILS: 126 of 256 bits wrong, first at cycle 4575 (1); no delay up to the expected length matches
    shift_sim: chain 1 passes: 4524 bits out after 305 stages
    shift_sim: FAIL 1 of 2 chains

As a trial, the first routed top with the engine of its second routing
(older netlists, not a matched pair) passed all four chains (11,045, 11,041,
2,235 and 54 stages) in 265 s of compile and 0.24 s of shift. The top's own
check runs on the next routed top.

Four-state simulation
---------------------

``scripts/four_state/run.sh`` runs the top RTL in Icarus with the ICG cell
model, holds all three resets for 20 clk_reg cycles with every input low,
releases them together and checks ``sym_ready``, ``tap_ready``,
``err_valid``, ``dec_valid`` and ``reg_ack`` on each falling edge of their
clock for 300 clk_reg cycles (2700 clk_core cycles).

::

    four_state: 8403 checks, 0 unknown; sym_ready 1 tap_ready 1 err_valid 0 dec_valid 0 reg_ack 0
    four_state: PASS

It takes 19 seconds. On a copy of the RTL in which ``top_output_merge``'s
``dec_valid`` register ignores ``core_reset_n`` (``RTL_DIR`` names the copy)
it fails with exit 1:

::

    four_state: dec_valid is x at 235320 ps
    four_state: 8403 checks, 2703 unknown; sym_ready 1 tap_ready 1 err_valid 0 dec_valid x reg_ack 0
    four_state: FAIL

An RTL folder that does not exist stops iverilog, and the script fails.

Not yet done
------------

The flow does not call the scripts yet, so no routed database has scan, and
sign-off's shift mode still sees the RTL's open chains. The top's shift SDC
constrains every scan port against clk_core, while chains 2 and 3 shift on
clk_fe and clk_reg.

Top chains through the routed engine
------------------------------------

The top's globally routed netlist of the build on the engine's tree-stage
views (runs/top-grt-2.rst, written from ``5_1_grt.odb`` with taps and fill
left out) was shifted with the fourth routed engine's netlist
(runs/engine-route-4.rst) in each engine instance, 2026-12-21:

.. code-block:: text

   python3 scripts/scan/shift_sim.py --netlist build/probe/top_grt2.v --top tdfe \
     --chains build/flow-early/tdfe/reports/asap7/tdfe/base/scan_chains.txt --work build/own/shift/top-grt2 \
     --partition "tdfe_engine:build/flow/tdfe_engine/results/asap7/tdfe_engine/base/6_final.v:build/flow/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt"

   shift_sim: chain 0 passes: 256 bits out after 11046 stages
   shift_sim: chain 1 passes: 262 bits out after 11040 stages
   shift_sim: chain 2 passes: 9067 bits out after 2235 stages
   shift_sim: chain 3 passes: 11248 bits out after 54 stages
   shift_sim: PASS, 4 chains

Verilator compiled the two netlists in 511 s and shifted 11,302 cycles in
0.4 s. Chains 0 to 2 pass through the engines' own chains and the top's
lockup latches. This is the first shift of the top's chains, but not of a
final netlist: the routed top of record (top-route-1) was built on an
engine without chains.

On the engine's eighth ECO run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's globally routed netlist of top-grt-5 (runs/top-grt-5.rst,
written from ``5_1_grt.odb`` with taps and fill left out), with
engine-eco-8's final netlist in each engine instance, 2026-12-22, at
440ccd2:

.. code-block:: text

   python3 scripts/scan/shift_sim.py --netlist build/probe/top_grt5.v --top tdfe \
     --chains build/flow/tdfe/reports/asap7/tdfe/base/scan_chains.txt --work build/own_checks/shift/top-grt5 \
     --partition "tdfe_engine:build/flow/tdfe_engine/results/asap7/tdfe_engine/eco/6_final.v:build/flow/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt"

   shift_sim: chain 0 passes: 256 bits out after 11046 stages
   shift_sim: chain 1 passes: 262 bits out after 11040 stages
   shift_sim: chain 2 passes: 9067 bits out after 2235 stages
   shift_sim: chain 3 passes: 11248 bits out after 54 stages
   shift_sim: PASS, 4 chains

The engine's own shift simulation on the same final netlist passes both
chains (4,573 and 305 stages, own check engine-shift). The top's chains
have still not been shifted on a routed top's final netlist.

On the routed top
~~~~~~~~~~~~~~~~~

The routed top's final netlist (top-route-5, ``6_final.v``) with
engine-eco-8's final netlist in each engine instance, as
``scripts/own_checks.sh`` runs it (own check top-shift, in ``make signoff``
at 9d3e32c):

.. code-block:: text

   shift_sim: chain 0 passes: 256 bits out after 11046 stages
   shift_sim: chain 1 passes: 262 bits out after 11040 stages
   shift_sim: chain 2 passes: 9067 bits out after 2235 stages
   shift_sim: chain 3 passes: 11248 bits out after 54 stages
   shift_sim: PASS, 4 chains

The stage counts equal the globally routed top's, since detailed routing
adds only fill cells.
