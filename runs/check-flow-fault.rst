Flow check on a bad constraint
==============================

The flow check (``flow/common/check_flow.tcl``, run by ``make engine-check``)
was run on a copy of the engine's globally placed database, once with the
committed ``flow/tdfe_engine/func.sdc`` and once with a copy in which
``dec_ready`` was misspelt in its two input delays. The copy stood under
``build/`` only.

.. code-block:: text

   committed constraints                      exit 0
   check_flow: 8 macros
   check_flow: clean

   TDFE_SDC=build/faults/func_unmatched.sdc   exit 2
   check_flow: FAIL constraint matches nothing: [WARNING STA-0366] port 'dec_ready_typo' not found.
   check_flow: FAIL constraint matches nothing: [WARNING STA-0366] port 'dec_ready_typo' not found.
   check_flow: FAIL check_setup is not clean
   check_flow: 3 failures

The first run of the check on that database, before the flow joined the supply
pins of repair buffers, failed as it should:

.. code-block:: text

   check_flow: FAIL 6268 supply pins are not on a supply net
   check_flow: FAIL grid of VDD: PSM-0069
   check_flow: FAIL grid of VSS: PSM-0069

The flow now runs ``global_connect`` after global placement, resizing,
detailed placement and the clock tree, and the grid is checked with
``-floorplanning`` before legalization, since cells are not on rows yet.
