SLVT share check
================

``scripts/check_slvt.tcl`` counts the placed standard cells of a level, taps
and fill aside, and the share whose master is an SLVT cell (name ending in
``_SL``), against the specification's 25%.

.. code-block:: text

   TDFE_ODB=build/flow/tdfe_engine/results/asap7/tdfe_engine/base/4_cts.odb openroad -no_init -exit scripts/check_slvt.tcl
   check_slvt: pass (0 of 42531 instances are SLVT, 0.00% against 25%)        exit 0   (engine-cts-3, eb1f675)

   TDFE_ODB=build/flow/tdfe/results/asap7/tdfe/base/3_place.odb openroad -no_init -exit scripts/check_slvt.tcl
   check_slvt: pass (0 of 25416 instances are SLVT, 0.00% against 25%)        exit 0   (top-place-3, eb1f675)

It was seen to fail on a copy of the engine's clock-tree database in which two
of every three cells had been swapped to their SLVT twins (the SLVT LEF read
first), and on a database that does not exist:

.. code-block:: text

   check_slvt: FAIL (28354 of 42531 instances are SLVT, 66.67% against 25%)   exit 1
   [ERROR ORD-0007] /nonexistent.odb does not exist.                          exit 1

The flow maps to LVT and RVT cells only, so the share stays 0 until repair or
the tree is allowed SLVT cells.
