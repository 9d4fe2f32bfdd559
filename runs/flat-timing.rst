Flat timing across the hierarchy, trial
=======================================

``scripts/flat_timing.sh`` times the chip flat in OpenSTA, one session a
corner: the top's final netlist with the four engine instances resolved to the
engine's final netlist, the top's SPEF, and the engine's SPEF read once for each
instance with ``read_spef -path u_engineN``. It reads the top's sign-off
constraints (``flow/tdfe/func.sdc`` without ``TDFE_FLOW``, so ``scan_en`` is held
at 0), the kit's SS, TT or FF cells and the SRAMs' views. It prints setup and
hold WNS and TNS for each clock, the worst paths into and out of the engines,
and the clock arrival at each level's flops and macros, with the skew between
each engine's flops and the top's. The summary takes setup at SS and hold at
FF. The script exits 1 on a miss and 2 when the timing can't run: a missing
file, a netlist that doesn't link or links to a Liberty view of the engine,
a loaded driver left without parasitics, or a section with nothing in it.

Two details follow sign-off. The sequential libraries are read from run-time
copies without the condition on the ICG clock arcs, which otherwise stops the
clock where an enable is constant. The SPEF is read before the SDC, whose port
budgets ask for clock arrivals, and again after it.

The routed top does not exist yet, so every figure below is a trial of the
scripts on the old routed engine (RTL eb1f675, ``build/old-engine``) and its
sign-off parasitics. None of them is a sign-off figure.

The engine alone
----------------

.. code-block:: text

   scripts/flat_timing.sh --engine build/old-engine/6_final.v \
     --engine-spef build/lead/engine-routed/parasitics --out build/hC/flat-engine

   flat_timing SS   59 s: clock arrival at registers
     clk_core tdfe_engine flops    4573  mean  319.0  min  251.1  max  493.1 ps
   check     clock      WNS (ps)     TNS (ps)  endpoints
   setup/SS  clk_core      -68.5       -591.3         18
   setup/SS  clk_fe        581.7          0.0          0
   hold/FF   clk_core       -0.5         -0.5          1
   hold/FF   clk_fe          7.8          0.0          0
   flat_timing: MISS, a clock fails setup at SS or hold at FF

The figures equal sign-off's on the same database, which is the check that
the libraries, constraints and parasitics are read as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flat timing
   * - Setup at SS, ``clk_core``
     - -68.531 ps, 18 endpoints
     - -68.5 ps, 18 endpoints
   * - Hold at FF
     - -0.473 ps
     - -0.5 ps
   * - Mean ``clk_core`` arrival at SS
     - 319.0 ps
     - 319.0 ps

Each corner took about 60 s, 2 minutes for both.

The chip, without top parasitics
--------------------------------

The top's clock-tree database (``4_cts.odb``) was written out as Verilog
without its physical-only cells, as the flow writes ``6_final.v``, and timed
with the four copies of the old engine. ``--no-top-spef`` leaves the top's nets
without parasitics, so the top's wires count as zero and the run checks only
the mechanics: linking, the engines' annotation, the sections and the figures.

.. code-block:: text

   flat_timing SS   10 s: linked tdfe, 205922 leaf instances, engines: u_engine0 u_engine1 u_engine2 u_engine3
   flat_timing SS  164 s: annotation top: not read (--no-top-spef), 31733 drivers in or into the top left out
   flat_timing SS  164 s: annotation u_engine0: 0 unannotated drivers with loads
   ...
   setup/SS  clk_core      -62.9      -1988.1         56
   setup/SS  clk_fe        450.1          0.0          0
   setup/SS  clk_reg       935.4          0.0          0
   hold/FF   clk_core     -142.9     -49336.7       1521
   hold/FF   clk_fe        -23.2     -11070.6        490
   hold/FF   clk_reg        12.5          0.0          0
   hold/FF across the engine boundary, out of: worst -142.9 ps at u_register_port/symbol_channel[2]$_DFF_P_/D
   clk_core clock skew at SS, u_engine0 flops against top flops: means -296.7 ps, largest pair 449.2 ps
   clk_core clock skew at SS, u_engine2 flops against top flops: means -165.3 ps, largest pair 317.8 ps
   clk_fe clock skew at SS, u_engine3 flops against top flops: means -47.3 ps, largest pair 87.2 ps
   flat_timing: MISS, a clock fails setup at SS or hold at FF

At SS the
top's ``clk_core`` flops average 721.8 ps and the engines' 425.1 to 556.5 ps,
so the engines are clocked 165 to 297 ps ahead of the top, and paths from an
engine register to a top register fail hold. The worst runs from
``u_engine0/u_channel_state/sts_restart_channel[0]`` to the register port. The
``clk_fe`` flops of both levels lie within 48 ps of each other. These are
figures of a tree that was built before the engine was routed and that has no
wire parasitics here, so they point at what to read in the routed top. They do
not measure it. Each corner took about 4 minutes, 8 minutes 12 s for both, at
205,922 cells, 174,244 of them in the engines.

A second trial checked that ``read_spef -path`` joins the levels at the engine
pins. A test top of four engines whose every port net had a hand-written SPEF of
10 ohm and 1 fF in each branch was read beside the engine SPEF. The output
buffer of ``dec_valid`` then drove 14.08 fF instead of 12.08 fF, the input
buffer of ``dec_ready`` saw 4.80 fF at the port instead of 2.80 fF, and no
driver lacked parasitics. The test top and its SPEF stay under ``build/``.

Inputs that fail
----------------

Each bad input stopped the run with exit 2:

.. code-block:: text

   SPEF cut at 40 MB of 69 MB:
   flat_timing: FAIL: read_spef: Error: 1670 build/hC/bad/SS.spef line 1429897, syntax error

   SPEF cut after 30,000 of its 44,468 nets, at the end of a net:
   flat_timing SS   37 s: annotation tdfe_engine: 14137 unannotated drivers with loads
     cfg_dec_en[0] (no parasitics)
   flat_timing: FAIL: 14137 drivers are not fully annotated, so a SPEF was not read fully

   top netlist written with its tap cells:
   flat_timing: FAIL: tdfe does not link, the Warning 199 lines of the log name what is missing
   Warning 199: build/hC/bad/tdfe_4_cts_with_taps.v line 31930, module TAPCELL_ASAP7_75t_L not found for instance PHY_EDGE_ROW_0_2_Left_710.

   a SPEF folder that does not exist:
   flat_timing: FAIL: missing or empty input build/lead/engine-routed/no_such_folder

The third case was also the first real run, before the netlist was written
without physical-only cells.

Routed top
----------

The chip was timed flat on the routed top (top-route-1, RTL bddd3e2) with
the netlist and sign-off parasitics of the engine it was built on (the first
routed engine, RTL eb1f675), 209,241 leaf instances, in 10 minutes:

.. code-block:: text

   scripts/flat_timing.sh --out build/own/flat_timing --top build/signoff/tdfe/layout/final.v \
     --top-spef build/signoff/tdfe/parasitics --engine build/signoff-engine-full/layout/final.v \
     --engine-spef build/signoff-engine-full/parasitics
   check     clock      WNS (ps)     TNS (ps)  endpoints
   setup/SS  clk_core      -66.4      -2294.5         67
   setup/SS  clk_fe        -44.1      -1045.0         31
   setup/SS  clk_reg       750.6          0.0          0
   hold/FF   clk_core        0.0          0.0          0
   hold/FF   clk_fe        -45.6       -121.7          6
   hold/FF   clk_reg        19.6          0.0          0
   setup/SS across the engine boundary, into: worst -50.0 ps at u_engine0/u_output/g_byte[2].u_gate/u_cell/ENA
   hold/FF across the engine boundary, into: worst -45.6 ps at u_engine1/link_fe_reset_n$_DFF_P_/D
   flat_timing: MISS, a clock fails setup at SS or hold at FF

Every parasitic was annotated (0 drivers with loads left out at either
level). The misses sit at the boundary: the engines' clock chains clock
their ports 60 to 140 ps away from the top registers after routing (run
record top-route-1), which sign-off, timing the top on the engine's views,
sees only at the ports. The engine's first routing also carries its own
-68.5 ps setup miss into this run. Flat timing with the second engine was not
run, because the top's pins fit only the first.

Not run
-------

The TT corner, shift mode, and the chip with the second routed engine. The mean clock
arrival that the port budgets count from is taken over every register in a flat
session, the engines' included, while the top's sign-off leaves the engines
out, so port paths at the top are judged by the top's sign-off and not here.
With both levels built in one work folder and signed off, the run is:

.. code-block:: text

   scripts/flat_timing.sh \
     --top build/flow/tdfe/results/asap7/tdfe/base/6_final.v --top-spef build/signoff/tdfe/parasitics \
     --engine build/flow/tdfe_engine/results/asap7/tdfe_engine/base/6_final.v \
     --engine-spef build/signoff/tdfe_engine/parasitics
