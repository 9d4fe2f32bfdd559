Floorplan check on a bad setting
================================

The floorplan check was run once on the engine's database after pin placement
(``3_2_place_iop.odb``) with a copy of ``flow/tdfe_engine/config.mk`` in which
the top routing layer reads M7 instead of M6, and once with a copy that sets no
top routing layer at all. Both copies stood under ``build/`` only.

.. code-block:: text

   TDFE_CONFIG=build/faults/config_wrong_layer.mk ... scripts/check_floorplan.tcl
   check_floorplan: FAIL routing_layer (flow routes to M7, limit M6)
   8 passed, 1 failed
   exit 1

   TDFE_CONFIG=build/faults/config_no_layer.mk ... scripts/check_floorplan.tcl
   Error: check_floorplan.tcl, 55 build/faults/config_no_layer.mk sets no MAX_ROUTING_LAYER
   exit 1

On the committed settings the same database gives ``9 passed, 0 failed``: the
outline is 1.800:1, utilization 48.4% before timing repair, every pin on the
north edge, and the macro orientations as planned.

Reset pins at the top
---------------------

The top's pin sides now include the error return (west) and the resets
(south), and a new item holds the south pins to the mouths of their channels:
the register port, ``clk_reg``, ``clk_core`` and the resets to the channel
between engines 1 and 2, the scan pins to the other two. Its first run was on
the placed top of 57cef80 (``3_place.odb``), whose pin script still put
``rst_fe_n`` on the west edge with ``clk_fe``, against the specification's
floorplan:

.. code-block:: text

   check_floorplan: FAIL pin_sides (1 pins off their edge rst_fe_n)
   check_floorplan: pass channels (4 engines, widest channel 9.996 um)
   check_floorplan: FAIL channel_mouths (1 pins outside their channel rst_fe_n)
   9 passed, 2 failed

The pin script now puts ``rst_fe_n`` at the middle channel with the other
resets.

Outline, layer and strip targets
--------------------------------

The floorplan check now holds a routed database to within one point of its
utilization target (it allowed five) and the engine's die to within 0.5% of
1.8:1 (it allowed 2%). A database that is not routed is held only to the
upper end of the window. Three checks are new. ``strip_blockage`` looks for a
routing blockage on each of M1 to M7 over the strip between the south edge
and each engine, within 1 dbu. ``wire_layers`` fails a signal segment or via
above M7 at the top or above M6 in the engine. ``strip_wires`` fails a signal
wire in any of those strips. ``keepout_wires`` now takes a via's layers from
the via itself and skips supply nets. With no routed signal net, the three
wire checks print ``not run`` with the count of nets read, and the summary
line counts them apart from passes.

Every run below used ``openroad -no_init -no_splash -exit
scripts/check_floorplan.tcl`` with ``TDFE_LEVEL``, ``TDFE_CONFIG``,
``TDFE_LIMITS`` and ``TDFE_BUMPS`` set as the ``check-floorplan`` targets set
them, and ``TDFE_ODB`` on a copy in a scratch folder outside the build. Each
bad input is a copy edited by a short OpenROAD Tcl script through odb. The
earlier version of the script was run on the same copies for the "before"
column.

The copies were taken from the current flow: the engine's
``3_3_place_gp.odb`` and its routed ``6_final.odb`` on the 222.102 x 123.39 um
outline, and ``3_3_place_gp.odb`` of a trial top build whose floorplan script
already adds the strip blockages. No routed top existed during these runs, so
the top's wire checks were run on the placed top with one added net each.

The unedited copies give:

.. code-block:: text

   engine 3_3_place_gp
   check_floorplan: pass aspect (die 222.102 x 123.390 um, 1.8000:1 for 1.8:1 within 0.5%)
   check_floorplan: 0 routed signal nets read
   check_floorplan: not run wire_layers (0 routed signal nets read, the database is not routed)
   check_floorplan: pass utilization (47.50% for at most 53.0%, not routed, the window of 1 point applies once routed: cells 5316, macros and partitions 7348, over 26664 um2; fill 0 um2 left out)
   13 passed, 0 failed, 1 not run

   engine 6_final
   check_floorplan: pass aspect (die 222.102 x 123.390 um, 1.8000:1 for 1.8:1 within 0.5%)
   check_floorplan: 51778 routed signal nets read
   check_floorplan: pass wire_layers (51778 routed signal nets read, 0 with segments or vias above M6)
   check_floorplan: pass utilization (52.17% for 52.0% within 1 point, routed: cells 6563, macros and partitions 7348, over 26664 um2; fill 11892 um2 left out)
   14 passed, 0 failed, 0 not run

   top 3_3_place_gp (trial build)
   check_floorplan: pass strip_blockage (4 engines, strips 1.08 um high, 0 of 28 blockages missing)
   check_floorplan: 0 routed signal nets read
   check_floorplan: not run wire_layers (0 routed signal nets read, the database is not routed)
   check_floorplan: not run keepout_wires (0 routed signal nets read, the database is not routed)
   check_floorplan: not run strip_wires (0 routed signal nets read, the database is not routed)
   check_floorplan: pass utilization (53.64% for at most 55.0%, not routed, the window of 1 point applies once routed: cells 3955, macros and partitions 112149, over 216470 um2; fill 0 um2 left out)
   20 passed, 0 failed, 3 not run

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Check
     - Bad input
     - Before
     - After
   * - ``aspect``
     - engine placed, die 24 site columns narrower (220.806 x 123.39 um)
     - pass, 1.789:1
     - FAIL, 1.7895:1
   * - ``aspect``
     - engine placed, the earlier die (217.458 x 121.77 um)
     - pass, 1.786:1
     - FAIL, 1.7858:1
   * - ``utilization``
     - engine placed, one more 64x256 macro (1,556 um2)
     - pass, 53.3%
     - FAIL, 53.33% over 53.0%
   * - ``utilization``
     - engine routed, 400 um2 of logic gates removed
     - pass, 50.7%
     - FAIL, 50.67%
   * - ``utilization``
     - engine routed, one more 128x64 register file (281 um2)
     - pass, 53.2%
     - FAIL, 53.22%
   * - ``wire_layers``
     - engine routed, one more net on M7
     - no such check
     - FAIL
   * - ``wire_layers``
     - top placed, one net on M7 that climbs by ``VIA78`` to M8
     - no such check
     - FAIL
   * - ``strip_blockage``
     - top placed, the M3 blockage under ``u_engine2`` removed
     - no such check
     - FAIL
   * - ``strip_blockage``
     - top placed, the M4 blockage under ``u_engine1`` 2 dbu short (1 dbu
       short passes, as the slop allows)
     - no such check
     - FAIL
   * - ``strip_wires``
     - top placed, one net on M2 in the strip under ``u_engine1``
     - no such check
     - FAIL
   * - ``keepout_wires``
     - top placed, one net on M4 in the keep-out
     - FAIL
     - FAIL
   * - ``keepout_wires``
     - top placed, a ``VIA78`` from M7 up to M8 in the keep-out
     - pass
     - FAIL

The failing lines:

.. code-block:: text

   check_floorplan: FAIL aspect (die 220.806 x 123.390 um, 1.7895:1 for 1.8:1 within 0.5%)
   12 passed, 1 failed, 1 not run

   check_floorplan: FAIL aspect (die 217.458 x 121.770 um, 1.7858:1 for 1.8:1 within 0.5%)
   check_floorplan: FAIL pin_sides (263 pins off their edge {cfg_dec_en[0]} {cfg_dec_en[1]} {cfg_dec_en[2]} {cfg_dec_en[3]} {cfg_dec_en[4]})
   11 passed, 2 failed, 1 not run

   check_floorplan: FAIL utilization (53.33% for at most 53.0%, not routed, the window of 1 point applies once routed: cells 5316, macros and partitions 8904, over 26664 um2; fill 0 um2 left out)
   12 passed, 1 failed, 1 not run

   check_floorplan: FAIL utilization (50.67% for 52.0% within 1 point, routed: cells 6163, macros and partitions 7348, over 26664 um2; fill 11892 um2 left out)
   13 passed, 1 failed, 0 not run

   check_floorplan: FAIL utilization (53.22% for 52.0% within 1 point, routed: cells 6563, macros and partitions 7629, over 26664 um2; fill 11892 um2 left out)
   13 passed, 1 failed, 0 not run

   check_floorplan: 51779 routed signal nets read
   check_floorplan: FAIL wire_layers (51779 routed signal nets read, 1 with segments or vias above M6 fault_m7_net:M7)
   13 passed, 1 failed, 0 not run

   check_floorplan: FAIL wire_layers (1 routed signal nets read, 1 with segments or vias above M7 high_net:M8 high_net:VIA78)
   22 passed, 1 failed, 0 not run

   check_floorplan: FAIL strip_blockage (4 engines, strips 1.08 um high, 1 of 28 blockages missing u_engine2:M3)
   19 passed, 1 failed, 3 not run

   check_floorplan: FAIL strip_blockage (4 engines, strips 1.08 um high, 1 of 28 blockages missing u_engine1:M4)
   19 passed, 1 failed, 3 not run

   check_floorplan: FAIL strip_wires (1 routed signal nets read, 1 in the strips under the engines strip_net:M2:u_engine1)
   22 passed, 1 failed, 0 not run

   check_floorplan: FAIL keepout_wires (1 of 1 routed signal nets on M1 to M7 in the keep-out keepout_net)
   22 passed, 1 failed, 0 not run

   check_floorplan: FAIL wire_layers (1 routed signal nets read, 1 with segments or vias above M7 keepout_via_net:M8 keepout_via_net:VIA78)
   check_floorplan: FAIL keepout_wires (1 of 1 routed signal nets on M1 to M7 in the keep-out keepout_via_net)
   21 passed, 2 failed, 0 not run

The earlier die also moves the north edge, so ``pin_sides`` fails beside
``aspect`` there, and the narrower die is the clean case. The earlier keep-out
check missed the climbing via because a wire path reports a via on the layer
it continues on (M8 here). A via in the keep-out always brings an M8 signal
with it, so ``wire_layers`` fails there too. Removing 300 um2 of gates from
the routed engine left 51.05%, inside the window, so the removal was raised
to 400 um2. Every bad input failed except the blockage 1 dbu short, which the
slop accepts, and every unedited copy passed.

Not run: no routed top existed, so the top's ``wire_layers``,
``strip_wires``, ``keepout_wires`` and its one-point utilization window have
not been seen on real routing, and no utilization fault was made at the top.
The whole check took 23 s on the routed engine. On the placed top with
stand-in wires on every signal net (M2 and M3 legs between the centers of its
instances, 25,851 nets), which only stand in for the size of a routed top, it
took 12 s and passed.
