Top at the 54% outline (top-grt-7, top-route-8)
===============================================

RTL a3722d5. ``make NUM_CORES=15`` in the project's work folder, 2026-12-23,
on the views of engine-eco-11 (runs/engine-eco-11.rst). Die 920.646 x
239.49 um.

First global route (top-grt-7): 772 overflows inside engine 2
-------------------------------------------------------------

The first build at the new outline in make's order (inside ``make
signoff``, started at 5379699) stopped in global routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2917704        225871            7.74%             1 /  0 / 772
   ...
   Total         14194798        768528            5.41%             3 /  1 / 775
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay inside engine 2's footprint (x 520 to 660 um, y 30 to
41 um), on two nets: ``scan_out[3]`` and ``u_register_port/net8097``, the
head of the clk_reg scan chain. Chain 3 holds the register port's 54
flops at the mouth of the channel east of engine 1 (x 455 to 465 um), but
``flow/tdfe/pins.tcl`` put ``scan_in[3]`` and ``scan_out[3]`` at the mouth
east of engine 2 (x 688 um). With the strip under the engines now blocked on
M1 to M7, the only way between the two mouths is up one channel, across the
engines' north edge and down the other, about 470 um; the global router,
whose maze search stays near a net's box, ran its 30 extra iterations
across the engine instead. On top-route-7 (earlier outline, strip open)
these nets were the 221 um M2 wires in the strip with 0.43 ns of slew.

Fix (65ea3d2): each scan port at the channel mouth nearest the chains it
serves: ``scan_in[3]`` and ``scan_out[3]`` east of engine 1 with the
register port; ``scan_in[1]`` and ``scan_out[1]`` (chain 1, engines 2 and 3)
and ``scan_out[2]`` (chain 2 ends in engine 3) east of engine 2;
``scan_in[2]`` (chain 2 starts in engine 0) east of engine 0. Before, chain
1's end in engine 3 ran 675 um to its port east of engine 0.

Second global route (top-route-8)
---------------------------------

Floorplan to global route again (``make -o
build/flow/tdfe_engine/views.done top-grt``, so that the engine's ECO,
whose key had changed with the third round's scripts, was not run again;
the top was built on engine-eco-11's views):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2917531        230742            7.91%             0 /  0 /  0
   ...
   Total         14194625        749938            5.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 483812 um
   [INFO RSZ-0032] Inserted 329 hold buffers.
   worst slack max 37.97
   worst slack min 16.02

The tree step inserted 7,373 hold buffers (4,196 endpoints). Engine clock
lags on the global routes, slow / fast, in ps (``route_post.tcl``):

.. code-block:: text

   engine      clk_core        clk_fe
   u_engine0  +19.0 /  -2.8   -1.7 / -39.7
   u_engine1   +5.1 / -16.2   -4.8 /  -9.7
   u_engine2   -4.4 / -16.8  +17.4 /  +6.0
   u_engine3   -4.5 /  -7.1  +30.0 / +26.9

The placed top at global routing (cells grey; engines, macros and the
keep-out outlined):

.. image:: pictures/top-route-8-grt.png

Detailed routing
----------------

``make NUM_CORES=15 -o build/flow/tdfe_engine/views.done top-finish`` started
detailed routing at 18:32, beside the engine's sign-off, the third ECO
round's last minutes and a CI run at low priority. Its first pass took
about 50 minutes and left 14,380 violations; the second left 2,226. At
20:07 it had just begun its third pass and could not finish, with the final
step, before the session's landing, so it was stopped then to leave the
cores to the CI run. The top at the new outline therefore has no routed
database, no GDS and no sign-off. The next build routes it again in make's
order on the engine's final views.
