Top on the engine's tree-stage views, to global routing
========================================================

To find the top's problems while the fourth engine routing
(runs/engine-route-4.rst) was in detailed routing, the top was built in a
work folder of its own on views written from the engine's tree-stage
database (``4_cts.odb``), with the views recipe's commands pointed at
``build/early-views``:

.. code-block:: text

   make -o build/flow-early/tdfe_engine/views.done WORK=build/flow-early \
     ENGINE_VIEWS=$PWD/build/early-views NUM_CORES=5 top-grt

Flow at e649e87 and a9eefbb (RTL a3722d5), 2026-12-21. Such a top is not
what ``make`` builds, which waits for the engine's final views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 112,318 um2 of design area, 53% of the core
   * - tree and repair (18 min)
     - 9 far clock sinks on 6 nets buffered; engine chains levelled to
       within 0.3 to 9.9 ps at slow on placement parasitics (clk_fe of engine
       0 took 24 delay buffers); 6,920 hold buffers; setup +3.2 ps, hold
       +20.0 ps
   * - global route and repair (19 min)
     - 0 overflow (5.3% of the resources used), 74 slew buffers, 113 hold
       buffers; setup -152.2 ps on 3 endpoints, hold +19.6 ps
   * - detailed route on 6 threads
     - stopped after about 2 h 35 min, in its first iteration (12,992 violations
       after the 0th), unfinished

.. image:: pictures/top-grt-2.png

The engine clock lags on the stock global routes, against the top
registers that face each engine:

.. code-block:: text

   u_engine0/clk_core  +4.8 ps at slow  -18.1 at fast
   u_engine0/clk_fe    -8.8             -44.0
   u_engine1/clk_core -15.9             -30.5
   u_engine1/clk_fe    +4.9              -2.6
   u_engine2/clk_core -20.0             -26.8
   u_engine2/clk_fe    +9.4              -2.2
   u_engine3/clk_core -35.0             -30.6
   u_engine3/clk_fe   +39.8             +34.0

The routed engine's views put its port registers 20 ps earlier than the
tree-stage views did (cfg at slow: mean 268.2 against 289.4 ps), so a top
built on the final views levels differently.

What this build found
---------------------

- Levelling the engine chains again inside an incremental global route, ahead
  of the stock repair, stopped the stage with EST-0104 (inconsistent
  parasitics) in repair_design. The chains now stay as the tree step levels
  them, and global routing only reports the lags (e649e87).
- The three setup misses at global routing all run from scan_in[2] to the
  tap FIFO's first scan flop, across the die (690 ps of buffered wire). The
  SI setup check holds with scan_en at 0, so sign-off's function mode would
  time it; scan_in and scan_out now have only their hold checks in function
  mode (6feeb94), as the interface gives the scan ports to shift mode alone.
- With sign-off's function-mode case (scan_en at 0) and placement
  parasitics on the globally routed database, the worst setup paths are
  scan_in[2] (-7.2 ps), the lockup latch scan_lockup_0_1/D (+2.2 ps) and
  then +67.3 ps in the tap staging; hold is +30.7 ps or more.
