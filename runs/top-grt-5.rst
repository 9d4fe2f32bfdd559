Top on the engine's eighth ECO run, to global routing (top-grt-5)
=================================================================

``make NUM_CORES=6 top-grt``, from an empty top work folder, 2026-12-22.
Synthesis to the tree step ran at 73c9267 on the views of the ECO's seventh
run (18:16 to 18:29), and the global route at 440ccd2 on those of its
eighth (19:17 to 19:41), beside the engine's sign-off on 8 threads. make kept
the earlier stages because their keys did not change: the two runs' views
are the same to the byte (LEF, slow and fast Liberty): the two databases
hold the same cells, and differ only in the seventh run's rewritten wires,
which the views do not show. The engine's views
differ from those of engine-eco-5, on which top-route-4 was built, by the 28
cells that the ECO's LVT pass swapped.

.. code-block:: text

   global placement     2 min 36 s (synthesis to placement 6 min 33 s)
   tree and repair      7,322 hold buffers (4,193 endpoints); setup +63.1 ps,
                        hold +20.0 ps; 6 min
   global route         0 overflow, 478,050 um; 67 buffers in 80 nets,
                        1,194 hold buffers (607 endpoints); setup +38.29 ps,
                        hold +6.55 ps; 23 min 10 s

The hold-buffer counts (7,322 and 1,194) and the global route's setup and
hold (+38.3 and +6.6 ps) equal top-route-4's (runs/top-route-4.rst), so the
engine's swaps do not reach the top's timing on placement and global-routing
parasitics. Detailed routing did not start: on this machine
it takes about 2 h of the whole machine, which did not fit before the end of
the session.

Hold at the engines' reset ports
--------------------------------

top-route-4's sign-off missed hold by -25.3 ps at FF from
u_reset/g_engine[1].u_link_fe_stage/reset_out_n to u_engine1/rst_link_fe_n.
On this build's global-routing parasitics (a probe with
``estimate_parasitics -global_routing``) the same path has +34.7 ps at FF:

.. code-block:: text

   launch   clk_fe port, 4 long-wire buffers (154 ps), the register tree
            (213 ps more), reset_out_n at 367.4 ps, data at the port 410.1 ps
   capture  clk_fe port, engine 1's clock chain of 5 buffers and 17 delay
            buffers (BUFx12f on 3 fF each), engine clock pin at 337.3 ps;
            engine view hold 30.0 ps, uncertainty 8 ps: required 375.4 ps

The worst hold at global routing is +6.55 ps, on tap_data inputs into
u_tap_staging, not on this path. The path loses 60 ps between the global
route's estimate and sign-off's extraction, on two clock paths of 150 to
370 ps that run on different wires: the long-wire buffers of the top's clock
and the engines' chains. Which of the two moves was not read, since
top-route-4's database was lost with its machine. Next step: time this path
on the routed top with both estimates, before any change to the chains or to
the hold repair's margin.
