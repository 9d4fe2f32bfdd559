make signoff from a clean checkout (engine-eco-9, top-route-7)
==============================================================

A fresh clone of the repository at d992709, with its own empty build folder
(a link to a new folder under /var/cache), then::

   make NUM_CORES=15 signoff SIGNOFF_ARGS="-j 14 --record"

The one invocation built the engine from RTL to GDS, ran its timing ECO and
wrote its views, built the top from RTL to GDS on those views with the new
grid of 98a4a52, then ran both sign-offs and ``scripts/own_checks.sh``. It
started at 02:34 and ended at 06:58 (4 h 24 min), beside trial runs at a
lower priority (runs/engine-eco.rst). It exits non-zero, as it must while
any check fails. Stage times:

.. code-block:: text

   engine, RTL to GDS               44 min (detailed route 29 min: 14,465 ... 2 violations
                                    at the 15th iteration, peak 21.6 GB)
   engine, ECO and views            39 min
   top, RTL to global route         42 min
   top, detailed route              62 min (12,389, 1,870, 1,263, 32, then 0; peak 19.6 GB)
   top, finish                      10 min
   engine sign-off                  8.5 min at -j 14
   top sign-off                     33 min at -j 14, drc 32 min of it
   own checks                       25 min

Every stage repeated its counterpart of the earlier runs figure for figure:
the engine's routing and ECO those of engine-route-7 and engine-eco-8 (60
changed cells, 28 cells to LVT), the top's routing that of top-route-5. So
the build is reproducible from committed files on this machine, and the
sign-off figures below are those of engine-eco-8 and top-route-5, but for
the grid, which is new at the top.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN tdfe_engine (not signed off): 24 passed; open: clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   goals, faults, record

   OPEN   clocks      slew/func/TT 69.068 ps (at most 60), 2 of 4878 pins
   OPEN   electrical  slew/func/SS 0.5232 ns on 7 pins (u_context_memory/_2868_/A2)
   slack        setup +44.7 ps at SS, hold +8.06 ps at FF
   power        60.56 mW; ir 0.69%; drc 0 (24,525 stock markers)

   SIGNOFF FAIL tdfe (not signed off): 22 passed; failed: ir, drc; open:
   slack, clocks, electrical, levels; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

   FAIL   ir          pending/drop/*: nothing fails under the pending row
                      tdfe:ir:drop/*: remove the row
                      drop/VDD pass 1.4699 % (at most 1.5), 10.3 mV at u_engine2
                      drop/VSS pass 1.2901 % (at most 1.5), 9.03 mV at u_engine3
   FAIL   drc         pending/rule/M9.W.5: nothing fails under the pending row:
                      remove the row (864,956 markers in 18 rules that stock
                      blocks break too, not judged)
   OPEN   slack       hold/func/FF -25.3 ps on 4 of 10,836 endpoints
                      (u_engine1/rst_link_fe_n); hold/func/TT -15.3 ps on 1
   OPEN   electrical  slew/func/SS 0.4296 ns on 22 pins (u_register_port/wire15690/A)
   OPEN   clocks      slew/func/TT 159.88 ps on 9 of 4,913 pins (scan_lockup_2_1/CLK)
   OPEN   levels      the engine's report says OPEN
   slack        setup +19.7 ps at SS
   power        283.6 mW; LVS, routing, equiv, rtl, gatesim, mutants
                (96.7% / 90%) and goals (108.52 Msym/s) pass

The top's two failures are the pending rows of the drop and of M9.W.5, under
which nothing fails any more: the new grid passes both. Those rows are
removed since (83e5955). The top's sign-off ran again on the same clean
build at 83e5955 (``signoff run signoff/tdfe.toml --out
build/signoff/tdfe-open -j 14``, 35 min, no ``--record``):

.. code-block:: text

   SIGNOFF OPEN tdfe (not signed off): 25 passed; open: slack, clocks,
   electrical, levels; not applicable: lock, frozen, antenna, rebuilt,
   faults

ir and drc now pass, and the open items are those of signoff/pending.
``lock`` reads N/A in a clone outside the project's folder, as in CI.

Own checks
----------

.. code-block:: text

   passed  engine-floorplan, top-floorplan, engine-slvt, top-slvt,
           engine-port-skew, engine-cap-margin, top-cap-margin,
           engine-shift, top-shift, four-state
   FAILED  top-port-skew    26 of 96 over; worst clk_fe 188.4 ps at SS
                            (bar 83.3), clk_core 68.7 ps (bar 55.5)
           flat-timing      setup at SS met (clk_core +19.7, clk_fe +72.8 ps);
                            hold at FF clk_fe -32.5 ps on 4 endpoints
                            (u_engine1/link_fe_reset_n)
           flat-cap-margin  M1 to M4 capacitance +10%: hold at FF -31.9 ps on 4

The same three fail, with the same figures, as on top-route-5.
