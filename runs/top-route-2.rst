Top on the fourth routed engine
===============================

The fifth engine routing was in detailed routing, so the top was built in a
work folder of its own on the views that had been written by the views
recipe's commands from the fourth routed engine (runs/engine-route-4.rst,
RTL a3722d5, base variant). That engine has the frozen RTL, its scan chains
and the pins that the flow fixes by script; its database, GDS, views and
sign-off report were copied to ``build/engine-r4`` before the fifth routing
replaced them:

.. code-block:: text

   make -o build/flow-r4/tdfe_engine/views.done WORK=build/flow-r4 \
     ENGINE_VIEWS=$PWD/build/engine-r4/views \
     ENGINE_GDS=$PWD/build/engine-r4/results/asap7/tdfe_engine/base/6_final.gds \
     NUM_CORES=3 top-grt                 # then NUM_CORES=8 top-finish

Flow at 9214664 (RTL a3722d5), 2026-12-21. ``make`` builds the top on the
engine's final views, which come from the ECO stage, so this top is not what
``make signoff`` gives.

Results
-------

Times on 3 threads beside the engine's detailed routing on 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan, placement
     - as at top-grt-2
     - 20 min
   * - tree and repair
     - 18 macro clock pins detached before the tree, 10 hung on register
       leaves and buffered; engine chains levelled with 0 to 25 delay
       buffers, to within -4.4 to +24.6 ps of the facing top registers at
       slow on placement parasitics; 7,194 hold buffers (4,262 endpoints);
       setup +64.4 ps, hold +20.0 ps
     - 19 min
   * - global route and repair
     - 0 overflow (5.3% of the resources used, M7 unused by signals), 106
       slew buffers, 1 hold buffer (RSZ-0064: hold repair left endpoints
       under its 20 ps margin); setup +30.0 ps, hold +15.3 ps
     - 24 min

.. image:: pictures/top-grt-3.png

The engine clock lags on the stock global routes, against the top
registers that face each engine:

.. code-block:: text

   u_engine0/clk_core  +19.0 ps at slow   -6.5 at fast
   u_engine0/clk_fe     +4.8             -34.1
   u_engine1/clk_core   -6.9             -25.6
   u_engine1/clk_fe     +1.1              -4.7
   u_engine2/clk_core  -16.1             -28.7
   u_engine2/clk_fe    +17.0              +5.5
   u_engine3/clk_core  -23.5             -23.0
   u_engine3/clk_fe    +32.1             +32.7

Against top-grt-2, which was built on the engine's tree-stage views, the
setup miss on scan_in[2] is gone (the scan ports carry only their hold
checks in function mode), and the hold buffers at the tree step are about
the same (7,194 against 6,920).

Detailed routing
----------------

The router's pin access and first pass show why the top routes slowly. Its
region query holds 10.3 million V1 shapes (the M1 to M2 rail vias), 9.9
million V7 and 4.1 million V8 shapes and 1.7 million V6 shapes, all of them
power-grid cuts between the dense M7 straps and M6 and M8, against 1.9
million V1 shapes and none above V5 in the engine. On 8 threads beside the
engine's routing on 12, the first pass took 1 h 35 min and left 13,469
violations, and the second had 4,002 at 80% after another 1 h 34 min.

The routing was then stopped, unfinished, to give the machine to the
engine's sixth routing (runs/engine-route-5.rst): at that pace it would not
have reached sign-off in the session, and the top is to be built again on
the engine's final views. This build has no routed database and no
sign-off.

The grid's via count is a lead for the top's routing time, not yet tried:
9.9 million V7 shapes over about 55,600 same-net crossings of the 0.544 um
M7 straps (1.28 um pitch) and the 2.0 um M8 straps (6.0 um pitch) are about
180 cuts a crossing, counted from the strap pitches and not from the
database.
