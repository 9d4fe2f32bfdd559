Engine timing ECO at the 52% outline (engine-eco-11, engine-eco-12)
===================================================================

RTL a3722d5. The engine's ECO stage on engine-route-9 (runs/engine-route-8.rst),
15 threads, 2026-12-23.

engine-eco-11: the second round, routed in sessions of its own
---------------------------------------------------------------

engine-eco-10 stopped in the second round's detailed routing with
``[ERROR DRT-1231] Pin u_head/samples\[4\]$_SDFF_PN1_/D does not have access
point``, on a register that the round had not touched, and wrote nothing.
The round's routing now runs in sessions of its own
(``flow/common/eco_fix_route.tcl``, driven by ``flow/eco_route.sh``): the
router's messages are copied to a file, a pin named in DRT-1231 is listed,
and the next run destroys the wires of every net on that pin's cell before
routing again. A run that fails without naming such a pin ends the stage.

The stage was resumed by hand from the failed line, on the database that
eco_vt.tcl had written at engine-eco-10 (the first round and the LVT pass
are unchanged), with the same commands that the recipe gives, and the
stage's key was written afterwards by ``flow/key.py``.

- Repair (``eco_fix.tcl``, as at engine-eco-10): 54 slew misses, 48 buffers
  in 53 nets and 2 resized by repair_design, one net buffered halfway, one
  setup endpoint repaired, no hold miss; 51 cells new, resized or moved,
  wires of 51 of 100 nets destroyed.
- Routing, run 1: stopped in the second pass on the same pin, as at
  engine-eco-10 (deterministic). Run 2, with the wires of the register's 5
  nets destroyed as well, ended:

.. code-block:: text

   iteration    0    1    2   3   4   5   6   7   8  9-15
   violations 2,003  488  423  37  31  26  17  17   1   1
   [INFO DRT-0267] cpu time = 06:27:42, elapsed time = 00:46:32, memory = 17926.21 (MB), peak = 22047.27 (MB)

  The router takes about as long for these 100 nets as for a full routing's
  first passes: each pass works through the whole block.

Sign-off of engine-eco-11 (``signoff run signoff/tdfe_engine.toml -j 8
--record``, beside the top's build): SIGNOFF FAIL, 24 groups pass.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.011659 ns (at least 0), u_history/window_active[28]$_SDFF_PP1_/QN to
         u_adder_tree/partial_rows[117]$_DFF_P_/D; 2 of 11253 endpoints miss, by 0.01201 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_context_memory/_2962_/A2 0.4806 ns (at most 0.32),
         u_context_memory/_2515_/B 0.3674 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: 1 ...: VSS and u_tap_memory/g_macro[1].u_sram/net13410 at 104.032 27.000 um
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row tdfe_engine:clocks:slew/*: remove the row

- Hold at FF +16.5 ps. Clock-pin slew passes at every corner (the far-sink
  grouping of the tree step and the round's own clock-pin buffers): the
  pending row is stale.
- Drop: 0.834% on VDD and 0.803% on VSS, against the engine's 1.0% share.
- Power 60.71 mW at TT on the workload. Mutants 93.3% / 95%. DRC, LVS,
  equiv, rtl, gatesim, coverage pass.

Causes, read on the routed database:

- Data slew: ``u_context_memory/_2962_/A2`` sits on a net that
  repair_design in the second round gave a BUFx2 (``wire18643``) at
  x = 84.7 um, 83 um from its one sink at x = 167.4 um; ``_2515_/B`` sits
  behind another BUFx2 (``wire18657``) 73 um from its sinks. The round
  times new nets on estimates, so it did not see them as slow.
- Setup: the round repaired to 0 ps on the parasitics of the first round's
  routing; its own routing of the changed nets took 11.7 ps back.
- Routing: the same M3 spacing, beside the east tap macro's pins, that
  every routing of the engine has left there.

Fix, in make's order: a third round on the second round's extracted
routing, with 10 ps of setup margin, and with the wires of every signal net
that the second round's router report names destroyed, so that they are
routed again (``TDFE_ECO_DRC_REPORT``).

Weakness found: names given by ``eco_fix.tcl`` to its buffers and nets
carry the hierarchical net name (``u_context_memory/u_context_memory/
net4031_slew_net18660``), and OpenSTA's SPEF reader does not find them
(STA-1650 when the views and the next round read the flow's SPEF). Those
nets are timed without wire parasitics there. Sign-off extracts and reads
its own parasitics and named the net's buffer in its slew figures, so it
did find it. Not fixed: a change of names would rebuild the ECO stage.

engine-kitupdate-1 (stopped)
----------------------------

The kit-update stage (``flow/kitupdate.mk``) on engine-eco-11's database,
started to try the stage, stopped by hand when engine-eco-11 turned out not
to be final:

.. code-block:: text

   swap: 29 banned cells in /work/main/eco/banned_cells.txt
   swap: 0 banned instances in eco_input.odb
   swap: nothing to swap, wrote .../kitupdate/6_1_fill.odb unchanged
   kitupdate: the swap changed no net, the routing stands
   wire_rc_kitupdate: M1 to M4 and the signal estimate at 1.10 times the platform's capacitance
   ECO fix: on the new routing
   worst slack max -32.63
   worst slack min 17.48

With the scaled rules the engine's setup at SS fell from -11.7 ps (nominal,
sign-off) to -32.6 ps (the ECO session's own extraction), hold at FF stayed
at +17.5 ps. The repair round's repair_design then inserted 12 buffers in 18 nets and
resized 3 cells, 2 nets got a buffer halfway, and the setup repair resized
5 cells and ended at +0.4 ps in its own view, with no hold miss. The stage
was stopped in its routing.

engine-eco-12: the third round
------------------------------

The third round (65ea3d2) was resumed by hand on engine-eco-11's database
with the recipe's commands (extraction, ``eco_fix.tcl`` with
``TDFE_ECO_SETUP_MARGIN=10`` and ``TDFE_ECO_DRC_REPORT``, routing), and the
key written afterwards.

.. code-block:: text

   worst slack max -11.66
   worst slack min 16.48
   u_context_memory/_2962_/A2            320.00  480.57 -160.57 (VIOLATED)
   u_context_memory/_2515_/B             320.00  367.35  -47.35 (VIOLATED)
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 10 nets.
       final |       0 |       1 |        0 |      0 |     4 |    +0.0% |   10.919 | ... | u_adder_tree/partial_rows\[117\]$_DFF_P_/D
   ECO fix: 5 new, resized or moved cells; wires of 6 of 10 nets destroyed
   ECO fix: wires of u_tap_memory/g_macro\[1\].u_sram/net13410 destroyed, since the previous routing left a violation on it
   [INFO DRT-0267] cpu time = 06:52:45, elapsed time = 00:40:08, memory = 18553.10 (MB), peak = 22590.50 (MB)

The router went from 497 violations after its first pass to 1 at its
sixth, the same M3 spacing at (104.03, 27.00) um, on the net that it had
just laid again from new guides.

Sign-off (``-j 8 --record``, pending row of clock slew removed):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_context_memory/u_context_memory/net4031_slew_buffer18664/A 0.3517 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_context_memory/u_context_memory/net4031_slew_buffer18664/A 0.3258 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003562 ns (at least 0), u_history/window_active[28]$_SDFF_PP1_/QN to
         u_adder_tree/partial_rows[117]$_DFF_P_/D; 1 of 11253 endpoints miss, by 0.003562 ns in all
   PASS  clocks       16 of 16 items passed

- The two slews behind BUFx2 wire buffers are gone. The one left is the
  input of the second round's halfway buffer on ``u_context_memory/net4031``,
  whose net the rounds cannot time (the naming weakness above): the round
  listed the slews it saw, and this one was not among them.
- Setup: the same path, now -3.6 ps. The round saw +10.9 ps after its
  repair on the previous routing; after its own routing sign-off reads
  14.5 ps less. The path runs from tap unit 28 through five wire buffers to
  the adder tree's first stage: at the new outline the two lie far apart.

Fixes for the next build, not run this session: plain names for the
round's buffers and nets (so the next round sees net4031), and for the M3
spacing a change of the engine's grid or macro place beside the east tap
macro, which rebuilds the engine.

Worst paths of engine-eco-12's sign-off (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``):

.. code-block:: text

   setup, SS: u_history/window_active[28]$_SDFF_PP1_ -> u_adder_tree/partial_rows[117]$_DFF_P_
     ^ .../window_active[28]$_SDFF_PP1_/CLK   0.3109   (through the history window's clock gate)
     v g_unit[28].u_tap_unit/place4552/Y       0.4221   BUFx6f, 12 loads, 42.6 fF
     v g_unit[28].u_tap_unit/_044_/Y           0.5740   AND2x4, 0.1519 with the wire before it
     v u_adder_tree/u_first/wire17231..17227   0.9446 to 1.1244   five wire buffers
     ^ u_adder_tree/partial_rows[117]$_DFF_P_/D 1.3270  data arrival, -3.56 ps slack
   hold, FF: u_tap_memory/g_landing[2].slot[91]$_DFF_P_ -> u_tap_memory/g_macro[1].u_sram/u_macro   +16.2 ps

Own checks on engine-eco-12: floorplan 14 of 14 (52.21%, 1.8000:1), SLVT 0
of 50,784 instances, scan shift of both chains (4,573 and 305 flops) passes.

.. image:: pictures/engine-eco-12.png

``scripts/cap_margin.sh`` on engine-eco-12 (M1 to M4 capacitance +10%)
stopped before timing, as it must when parasitics are missing:

.. code-block:: text

   cap_margin: M1_M4     46542 nets, wire capacitance 31.783 pF to 34.963 pF, x1.1000 (ground x1.1000, coupling x1.1001), 10 nets outside the range
   cap_margin: above_M4   5343 nets, wire capacitance 30.729 pF to 32.283 pF, x1.0506 (ground x1.0533, coupling x1.0488), 0 nets outside the range
   cap_margin nominal SS: 2 drivers with loads lack parasitics
   cap_margin: FAIL: u_context_memory/u_context_memory/net4031_slew_buffer18664/Y and others lack parasitics, so .../nominal.spef does not match the database

Its cause is the naming weakness above (fixed in 49e5f28, not yet built).
So the freeze margins at +10% capacitance are not measured at the new
outline; the only figure is the kit-update round's own view on
engine-eco-11 (-32.6 ps at SS).
