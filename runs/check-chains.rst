Scan chain check
================

The floorplan check (``scripts/check_floorplan.tcl``, run by
``make engine-check-floorplan`` and ``make top-check-floorplan``) now sources
``scripts/check_chains.tcl``, which traces the stitched chains on the placed
database. It reads ``TDFE_SCAN_CHAINS`` from the level's ``config.mk`` and
checks that:

- there is one ``scan_in``/``scan_out`` pair for each entry;
- each ``scan_in[i]`` reaches ``scan_out[i]`` from ``SI`` to ``QN``, through
  buffers, inverters and lockup latches, and at the top through each
  partition's ``scan_in[k]``/``scan_out[k]`` as one link, in the order that
  the entry names;
- every ``SDF*`` flop of the level is on exactly one chain;
- every flop and lockup latch of a chain is clocked from the entry's clock
  port, traced through clock gates and buffers, and each partition chain
  shifts on that clock in the partition's own ``TDFE_SCAN_CHAINS``;
- a chain enters a partition only from a lockup latch;
- a synchronizer first stage (a flop whose ``D`` comes from a flop of another
  domain) is followed on its chain by its own second stage, so no chain ends
  on one.

A branch, an open link or a flop reached twice stops the walk of that chain
and fails it. The databases were copied into a work folder under ``build/``
first, and the paths below are relative to it.

Placed databases
----------------

The engine's globally placed database from the flow (engine RTL eb1f675,
flow settings of ffa7d58, scan stitched in the flow):

.. code-block:: text

   TDFE_LEVEL=tdfe_engine TDFE_CONFIG=flow/tdfe_engine/config.mk TDFE_LIMITS=signoff/tdfe_engine.limits.toml \
     TDFE_ODB=engine-gp/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   check_chains: 4878 scan flops
   check_chains: 113 synchronizer first stages
   check_floorplan: pass chains count (2 scan_in and 2 scan_out ports for 2 chains in TDFE_SCAN_CHAINS)
   check_floorplan: pass chain 0 (clk_core, 4573 flops, 0 lockup latches)
   check_floorplan: pass chain 1 (clk_fe, 305 flops, 0 lockup latches)
   check_floorplan: pass chains cover (4878 of 4878 scan flops on a chain )
   13 passed, 0 failed                                                     exit 0

The lengths equal those that the stitch wrote to ``scan_chains.txt``
(4573 and 305). There is no scanned top from the flow yet, so the top was
checked on the scanned copies of ``runs/scan.rst`` (RTL da21da1), with the
engine's copy as well:

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops of the level
     - Lockup latches
     - Partitions
   * - tdfe_engine
     - 0
     - clk_core
     - 4701
     - 0
     -
   * - tdfe_engine
     - 1
     - clk_fe
     - 291
     - 0
     -
   * - tdfe
     - 0
     - clk_core
     - 1924
     - 2
     - ``u_engine0:0 u_engine1:0``
   * - tdfe
     - 1
     - clk_core
     - 1918
     - 2
     - ``u_engine2:0 u_engine3:0``
   * - tdfe
     - 2
     - clk_fe
     - 1010
     - 4
     - ``u_engine0:1`` to ``u_engine3:1``
   * - tdfe
     - 3
     - clk_reg
     - 54
     - 0
     -

Every chain item passed on both copies, with 113 first stages at the engine
and 75 at the top. Those copies were scanned before pin placement (engine)
and with the top's older pin script, so ``pin_sides`` (engine) and
``pin_sides`` and ``channel_mouths`` for ``rst_fe_n`` (top) fail on them, as
recorded in ``runs/check-floorplan-fault.rst``.

Bad inputs
----------

Each bad copy was written by a short openroad session from the scanned copy.

One ``SI`` link cut (``u_context_memory/decoder_context[219]``, as in the
shift simulation's failing run):

.. code-block:: text

   check_floorplan: FAIL chain 0 (clk_core, 1976 flops, 0 lockup latches; 0 links after u_head/head_tap\[6\]\[11\]$_DFF_P_; never reaches scan_out[0])
   check_floorplan: pass chain 1 (clk_fe, 291 flops, 0 lockup latches)
   check_floorplan: FAIL chains cover (2267 of 4992 scan flops on a chain ...)
   10 passed, 3 failed                                                     exit 1

The first stage ``u_symbol_buffer/u_sync_fe/stage1[18]`` moved to the end of
chain 1, its second stage linked to the flop before it:

.. code-block:: text

   check_floorplan: FAIL chain 1 (clk_fe, 291 flops, 0 lockup latches; ends on synchronizer first stage u_symbol_buffer/u_sync_fe/stage1\[18\]$_DFF_P_)
   11 passed, 2 failed                                                     exit 1

At the top, the lockup latch ``scan_lockup_0_1`` removed and ``u_engine1``'s
``scan_in[0]`` joined to ``u_engine0``'s ``scan_out[0]``:

.. code-block:: text

   check_floorplan: FAIL chain 0 (clk_core, 1924 flops, 1 lockup latches, partitions u_engine0:0 u_engine1:0; enters u_engine1:0 without a lockup latch)
   14 passed, 3 failed                                                     exit 1

A database without scan fails every chain, for example the routed engine of
eb1f675 below (``0 links after scan_in[0]``, ``0 of 0 scan flops on a
chain``). A configuration without ``TDFE_SCAN_CHAINS`` stops the script with
an error.

Routed databases
----------------

Both scripts also run on a routed database. Utilization is counted as the
specification counts it: standard cells without fill (``FILLER*`` and
``DECAP*``, class ``CORE SPACER``), plus macros and partitions, over the core
less the keep-out. The keep-out is now taken only where it overlaps the core
(38.92 x 38.92 um at the top rather than 40 x 40 um), which moves the top by
0.02 points. The item now prints its parts and whether the database is
routed. On a routed database the top also gets ``keepout_wires``, which finds
any signal wire on M1 to M7 inside the keep-out.

The routed engine of eb1f675 (``6_final.odb``, before scan was stitched in
the flow) passes every floorplan item and fails the three chain items:

.. code-block:: text

   check_floorplan: 44468 routed nets
   check_floorplan: pass aspect (1.800:1 for 1.8:1)
   check_floorplan: pass utilization (52.2% for 52.0% within 5 points, routed: cells 5666, macros and partitions 7348, over 24919 um2; fill 11044 um2 left out)
   check_floorplan: pass pin_sides (0 pins off their edge )
   10 passed, 3 failed                                                     exit 1

   TDFE_ODB=old-engine-6_final.odb openroad -no_init -no_splash -exit scripts/check_slvt.tcl
   check_slvt: 43553 standard cells, 71561 taps and fill left out
   check_slvt: pass (0 of 43553 instances are SLVT, 0.00% against 25%)    exit 0

.. list-table::
   :header-rows: 1

   * - Database
     - Utilization
     - SLVT
     - Chains
   * - engine ``3_3_place_gp`` (eb1f675, scanned)
     - 50.8%, not routed
     - 0 of 36,281
     - pass
   * - engine ``6_final`` (eb1f675)
     - 52.2%, routed
     - 0 of 43,553
     - fail, no scan
   * - top ``4_cts`` (93b27aa)
     - 54.0%, not routed
     - 0 of 31,672
     - fail, no scan

``keepout_wires`` was seen to fail on a copy of the top's ``4_cts.odb`` with
one M4 wire of ``rst_core_n`` drawn across the keep-out:

.. code-block:: text

   check_floorplan: FAIL keepout_wires (1 of 1 routed nets in the keep-out rst_core_n)

Not run
-------

No routed database has scan chains yet, and the top has no routed database,
so the chain items and ``keepout_wires`` have not been seen to pass on a
routed level. The top's chains were checked on the scanned trial copy only.
The make targets still run the checks on ``3_3_place_gp`` unless
``CHECK_STAGE`` names another stage, and ``make signoff`` does not run them.

Trace depth
-----------

On the top's globally routed database of runs/top-grt-2.rst the check failed
chain 2 (``0 links after u_tap_staging/u_fifo/write_pointer[2]``) and the
cover item, while the shift simulation of the same netlist passed all four
chains (runs/scan.rst). The walk from one chain stage to the next followed at
most 16 buffers and inverters, and the tree step's hold repair had put longer
strings of BUFx2 on some ``SI`` links. The walk now follows up to 64, in both
directions, and that database passes 19 of 19 items (2026-12-21).

The same check, run on a copy of the fourth routed engine
(runs/engine-route-4.rst) with the ``SI`` pin of
``u_context_memory/decoder_context[100]`` disconnected, still fails:

.. code-block:: text

   check_floorplan: FAIL chain 0 (clk_core, 3328 flops, 0 lockup latches; 0 links after u_context_memory/decoder_context\[96\]$_DFF_P_; never reaches scan_out[0])
   check_floorplan: pass chain 1 (clk_fe, 305 flops, 0 lockup latches)
   check_floorplan: FAIL chains cover (3633 of 4878 scan flops on a chain ...)
   11 passed, 2 failed                                                     exit 1
