Engine with scan, second routing
================================

The engine was taken from synthesis to GDS again, this time with scan
chains stitched in the flow and on the wider tap column (run record
engine-column), from RTL eb1f675 with ``make NUM_CORES=10 engine-views``.
Three runs were needed before the tree and its repair closed.

First run: scan_en timed into the scan enables
----------------------------------------------

With scan in the flow, ``scan_en`` reaches 4,878 scan enables and 56 clock
gates. The flow's constraints timed it as a functional input with 555 ps of
input delay, so the tree's setup repair started on it and never reached the
real paths:

.. code-block:: text

   [INFO RSZ-0094] Found 4270 endpoints with setup violations.
          0* | ... | -326.599 | ... | u_symbol_buffer/g_write\[7\].u_gate/u_cell/SE
       final | ... | -128.681 | ... | u_symbol_buffer/g_write\[7\].u_gate/u_cell/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

The flow now puts a false path on ``scan_en`` (flow only, commit a53b57c).
Repair still buffers its net for slew, which is all it needs: sign-off holds
it at 0 in the functional mode and gives it half of the 10 ns period in shift
mode.

Second run: hold repair out of buffers
--------------------------------------

The tree then met setup with 30.6 ps after repair, but hold repair stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 5942 endpoints with hold violations.
       final |      10 |    8142 |  ... | -37.965 | -6752.376 | u_tap_memory/g_macro[1].u_sram/u_macro/wd_in[252]
   [ERROR RSZ-0060] Max buffer count reached.

Two trees were built on the placed database without repair and read with the
sign-off constraints (scratch runs, not committed):

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold WNS
     - Hold endpoints below 0
     - Setup WNS
   * - Stock (18 latency buffers on the register tree)
     - -84.0 ps
     - 1,527
     - -99.1 ps
   * - ``-no_insertion_delay``
     - -142.9 ps
     - 1,359
     - -12.3 ps

In both, the flops behind clock gates sit 70 to 150 ps away from the free
branches, and most of the endpoints below the 20 ps margin were shift paths
(``QN`` to ``SI``) that the location order of the chains had strung between
gated and free flops. The stock tree was kept. The stitch script now keeps
each clock net's flops together and crosses between nets once per gate
(commit ace51b9), the engine's hold repair may add up to 30% of the cells in
buffers, and the hold margin went from 25 to 20 ps.

Third run
---------

.. code-block:: text

   [INFO RSZ-0094] Found 77 endpoints with setup violations.
       final | ... |   30.634 | ... | u_context_memory/g_macro\[0\].u_sram/u_macro/wd_in[29]
   [INFO RSZ-0046] Found 4693 endpoints with hold violations.
       final |  3 |  231 | ... |   4.657 |   0.000 | u_head/g_correction[2].term[19]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing had no overflow (21.6% usage, 385,137 um of wire), and its
repair ended at +32.5 ps setup and +20.0 ps hold in the flow's view. Detailed
routing took 67 minutes on 10 threads and 19.7 GB and ended with 0 violations.

Sign-off
--------

``signoff run signoff/tdfe_engine.toml --record`` on the routed engine took
18 minutes. It passes every group but two, which stay open in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing (engine-route-1)
     - This run (engine-route-2)
   * - Setup at SS
     - -68.5 ps, 18 endpoints
     - +32.9 ps
   * - Hold at FF
     - -0.47 ps
     - +0.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 329.6 ps on 128 pins
     - 110.75 ps on 89 pins
   * - Data slew (limit 320 ps)
     - 1.229 ns on 146 scan enables
     - 385 ps on 9 pins
   * - Static drop, VDD / VSS (limit 1.5%)
     - 0.57% / 0.55% fed over whole M6 pins
     - 0.90% / 0.83% fed at the top's V6 vias
   * - Power at TT on the workload
     - 60.0 mW
     - 60.6 mW
   * - Standard cells, cell area
     - 43,553, 5,568 um2
     - 44,633, 5,947 um2
   * - Utilization (own check, routed)
     - 52.2%
     - 53.7%
   * - Structure, crossings, rtl
     - fail
     - pass

The worst setup path runs from ``u_sequencer/phase_select[2]`` to the write
data of context macro 0, and the worst hold path at FF from
``u_tap_memory/word_held[51]`` to a landing register. The remaining clock
slews are all on the tap landing banks behind their clock gates
(``u_tap_memory/g_landing[1].slot[52]`` worst). There the tree builder's
leaf cluster spans 50 um: ``clkbuf_4_11__f_u_tap_memory/g_landing[1].gated_clk``
(BUFx8) drives 11 flops between x = 102 and 152 um, because each landing bank
feeds the write data of both tap macros. A smaller cluster diameter for the
engine's tree (``CTS_CLUSTER_DIAMETER``) is the fix for the next build; the
flow's repair does not judge clock slew at the typical corner. The nine data slews are on nets that
detailed routing lengthened after the last repair. Both are left for an ECO
on this database.

The freeze margins of 50 ps setup at SS and 10 ps hold at FF are not met
(+32.9 and +0.8 ps). The setup repair stopped at its target of 30 ps and
found no path it could not improve, so the next build repairs to 50 ps
rather than change the RTL.

Not run here: the engine's own checks other than the floorplan, SLVT and
chain checks, which are recorded in the README. The sign-off's drop and power
rest on the macros' typical views and the specification's macro powers, so
they are estimates.
