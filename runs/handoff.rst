Hand-off target (make handoff), first trial
============================================

``make handoff`` (``flow/handoff.mk``, ``scripts/handoff.tcl``) writes each
level's hand-off folder under ``build/handoff`` from its kit-update database
(flow variant kitupdate). ``HANDOFF_VARIANT`` names another variant for a
trial. Neither level has a kit-update database yet, so the target has not
run as intended.

Trial on the engine's routed database before its timing ECO
-----------------------------------------------------------

``make HANDOFF_VARIANT=base NUM_CORES=2 build/handoff/tdfe_engine.done``
at e6cb7fa plus the uncommitted target, 2026-12-23, on engine-route-10
(runs/make-order-13.rst), beside the engine's ECO and the top's build: 12
minutes, exit 0. It wrote:

.. code-block:: text

   tdfe_engine.gds  tdfe_engine.lef  tdfe_engine.v  tdfe_engine_physical.v
   tdfe_engine_SS.lib  tdfe_engine_TT.lib  tdfe_engine_FF.lib
   tdfe_engine_SS.spef  tdfe_engine_TT.spef  tdfe_engine_FF.spef
   tdfe_engine_func.sdc  tdfe_engine_shift.sdc  MANIFEST

- ``tdfe_engine.v`` leaves out the 15 masters without a signal pin (DECAP,
  FILLER and TAPCELL of both flavours): 8.9 MB against 15.3 MB for
  ``tdfe_engine_physical.v``, which has every instance and its supply pins.
- The SDCs are OpenSTA's ``write_sdc`` of each mode's SDC read on the
  database and its SPEF: numeric port budgets with the reference pin that
  ``/opt/signoff/sdc.tcl`` chose, the derates, the macros' own derates and
  the case analysis of scan_en; no ``source`` line.
- The three SPEFs are one extraction: the kit has one set of extraction
  rules for all corners.

The top's folder was not written: the top has no final database yet.

Checks seen to fail
-------------------

- ``scripts/handoff.tcl`` with ``TDFE_MODE=capture``, a mode without an SDC,
  stopped with ``handoff: .../flow/tdfe_engine/capture.sdc missing`` and
  exit 2.
- The recipe's file loop, run on a folder that held only the LEF, printed
  ``handoff: tdfe_engine: tdfe_engine.gds missing or empty`` and failed.
- A first version of the script called ``sta::remove_constraints`` between
  two modes in one session, which this OpenSTA lacks (``invalid command
  name``); each mode now has a session of its own.
