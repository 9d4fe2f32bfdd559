Top at the 54% outline, to global routing (trial)
=================================================

Trial runs of the top at its new outline, in a work folder of their own
(``make NUM_CORES=6 WORK=build/trial/flow top-grt``, 2026-12-23), on views
of the first engine routing at the 52% outline (engine-route-8) taken from
its tree step (``views.tcl`` with ``TDFE_STAGE=4_cts``). These views have the
final engine's outline and pins; their timing is the tree step's, not the
ECO's, so the timing figures below are a guide and not the top's result.
RTL a3722d5.

Outline
-------

``flow/tdfe/config.mk`` sets a 920.646 x 239.49 um die (220,486 um2; the
limits allow 218,300 to 222,700). The first try, one site wider, stopped in
the grid step:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (919.4860, 1.0710) - (919.6200, 126.3210) on M6 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

place_macro moved the last engine 0.006 um east onto the pin tracks
(u_engine3 from 697.392 to 919.494 um), which left a 0.13 um sliver of core
east of it. One site less leaves 0.072 um, and the grid step passes.
``make feeds`` then wrote the bumps and the engine feed points again from
this floorplan (3,956 VDD and 3,956 VSS feeds; 357 VDD and 348 VSS bumps).

Engine clock chains from inside the tree (dropped)
--------------------------------------------------

The first trial started each engine's chain on the lowest net of the top's
tree that all facing registers share and that lies at least the engine's
insertion delay plus 40 ps above them. For clk_core no tree net had room, so
those chains stayed at the port; for clk_fe the taps were the tree's
level-1 nets, 74 to 87 ps to spare at SS. The chains from there were longer
than that spare, and a chain can only be padded, not shortened:

.. code-block:: text

   Clock of u_engine0/clk_fe: +0 delay buffers, 0 in all, +151.7 ps from the facing top registers at slow, +97.0 at fast
   Clock of u_engine1/clk_fe: +0 delay buffers, 0 in all, +58.2 ps from the facing top registers at slow, +46.0 at fast
   Clock of u_engine2/clk_fe: +2 delay buffers, 2 in all, +0.2 ps from the facing top registers at slow, -1.0 at fast
   Clock of u_engine3/clk_fe: +0 delay buffers, 0 in all, +82.2 ps from the facing top registers at slow, +59.0 at fast

Global routing found 529 endpoints with setup violations. The trial was
stopped and the taps were taken out again.

Engine clock chains with the trunk's rule (in the flow)
-------------------------------------------------------

The chains start at the clock port as before, and every chain net now
carries the non-default rule of the port's net (CTS_NDR_0 for clk_core,
CTS_NDR_102 for clk_fe, double spacing), which the tree step gave the
trunk. The cause of the routed lag in top-route-5 was that only the trunk
had the rule: it extracted at 0.099 fF/um on M4 against the 0.172 fF/um of
placement parasitics, while the chains kept theirs. With the rule on both,
routing should take the same share of delay off both sides. That is not yet
measured: it needs the routed top.

.. code-block:: text

   Chain of u_engine0_clk_core: 6 steps, 7 nets with the rule of clk_core (CTS_NDR_0)
   Chain of u_engine3_clk_fe: 10 steps, 11 nets with the rule of clk_fe (CTS_NDR_102)
   Far tree sinks: 17 pins on 10 nets given 13 buffers of their own, by groups within 10.0 um
   [INFO RSZ-0046] Found 4152 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7091 hold buffers.

Lags on the global routes (``route_post.tcl``), slow / fast, in ps:

.. code-block:: text

   engine      clk_core        clk_fe
   u_engine0  -11.8 / -28.7   +0.6 / -36.2
   u_engine1   -3.2 / -21.2   +6.6 /  -1.8
   u_engine2  -15.3 / -23.5   +5.5 /  +3.7
   u_engine3  -35.0 / -27.7  +41.9 / +45.1

Global routing: 0 overflow before and after the stock repair, with the strip
under the engines blocked on M1 to M7 (``flow/tdfe/macros.tcl``). 485,475 um
of wire, 18 min 46 s on 3 threads. The stock repair inserted 61 buffers for
96 slew misses and 172 hold buffers, and reported 517 endpoints with setup
misses that it could not repair, on the tree step's engine views.

Not run: detailed routing, extraction and sign-off of the top at the new
outline. The top pending rows still give top-route-7, on the earlier
outline.

.. image:: pictures/top-grt-6.png
