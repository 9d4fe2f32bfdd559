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
