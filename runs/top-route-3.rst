Top on the sixth engine routing, with fewer grid cuts
====================================================

The top was built in a work folder of its own on the views that the views
recipe's commands had written from the sixth engine routing's database
(runs/engine-route-5.rst, engine-route-6, base variant, RTL a3722d5), copied
with that database and GDS to ``build/engine-r6``. That engine has the macro
clock buffers, the fixed pins and the scan chains of the frozen RTL. The
ECO's database, from which ``make`` builds the top, had not been written
when this build started, and its views keep every pin of these
(runs/engine-eco.rst).

.. code-block:: text

   make -o build/flow-r6/tdfe_engine/views.done WORK=build/flow-r6 \
     ENGINE_VIEWS=$PWD/build/engine-r6/views \
     ENGINE_GDS=$PWD/build/engine-r6/results/asap7/tdfe_engine/base/6_final.gds \
     NUM_CORES=4 top-grt                 # then NUM_CORES=10 top-finish

Flow at c36c414 (RTL a3722d5), 2026-12-22. The top's grid there has 2 x 2
V7 cuts on each M7/M8 crossing and 4 x 4 V8 cuts on each M8/M9 crossing,
where the full arrays of the earlier builds had about 180 and 630.

Results
-------

Times on 4 threads beside the engine's ECO on 11.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan, placement
     - as at top-grt-3
     - 15 min
   * - tree and repair
     - engine clock chains levelled with 1 to 25 delay buffers, to within
       +2.6 to +16.8 ps of the facing top registers at slow and -23.4 to
       -8.0 ps at fast on placement parasitics; 7,376 hold buffers (4,212
       endpoints); setup +60.4 ps, hold +20.0 ps
     - 19 min
   * - global route and repair
     - 0 overflow (5.3% of the resources used), 96 slew buffers in 97
       nets, 649 hold buffers (373 endpoints); setup +60.2 ps, hold
       +19.8 ps
     - 28 min

Detailed routing
----------------

The fewer cuts took the router's region query from 9.9 million V7 and 4.1
million V8 shapes (top-route-2) to 217,872 and 103,584. The first pass's CPU
time hardly changed, 9 h 28 min against 9 h 42 min, and it left 12,738
violations against 13,469; its peak memory fell from 20.0 GB to 15.4 GB.
The grid's cuts are therefore not what makes the top route slowly. The
10.3 million V1 shapes (the M1 to M2 rail vias of the stock followpin grid)
are the same in both builds. The first pass took 1 h 17 min on 10 threads
beside the engine's ECO routing on 8 to 11.

.. code-block:: text

   iteration    0      1     2     3
   violations 12,738 1,778 1,293  249 at 90%

The routing was stopped unfinished at the session's end, after 4 h 10 min
on 10 threads beside the engine's ECO on 8 to 11 and its sign-off on 6. This
build has no routed database and no sign-off. Its global-routing database
stays in its work folder.
