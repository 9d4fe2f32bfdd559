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
