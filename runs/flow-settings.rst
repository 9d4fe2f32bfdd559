Flow settings
=============

These settings were chosen before the first placement, from the known behaviour
of ASAP7 designs of 20,000 cells and more in OpenROAD. Each line says what was
set and why.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Reason
   * - ``CORNER = WC`` for synthesis, ``CORNERS = slow fast``
     - Synthesis maps at the slow corner, where the 1111 ps clock binds. Repair
       sees both corners, with the macros' typical views in each list.
   * - ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``
     - The kit's FAx1 and HAxp5 chains are slow at 1111 ps, and abc then maps
       the adders for delay.
   * - ``ASAP7_USE_VT = LVT RVT``
     - LVT flops and clock buffers, RVT where timing allows. SLVT is left out,
       because the specification caps it at 25% of instances and the kit
       update bans every SLVT flop. It is the first setting to revisit if
       repair can't close the engine.
   * - ``DFFHQx4`` barred (on make's command line)
     - It has no scan twin. The platform overwrites ``DONT_USE_CELLS``, so
       the flow passes the list on the command line.
   * - ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``
     - Cells keep their unit's name, which the macro placement, the reports and
       the crossing entries use.
   * - Clock wires estimated on M5
     - The platform's 51 ohm/um for clock wires overstates insertion delay; M5
       has 19 ohm/um.
   * - Memory clock pins on the register tree
     - The tree builder would put the memories on a tree of their own, clocked
       well before the flops. They are detached before the tree is built and
       joined to the nearest leaf of their old tree after it.
   * - ``SKIP_CTS_REPAIR_TIMING = 1``, repair in the clock hook
     - Port budgets count from the mean clock arrival, so the SDC is read again
       with ``::clock_tree_built`` set before repair.
   * - ``HOLD_SLACK_MARGIN = 20`` ps, ``SETUP_SLACK_MARGIN = 30`` ps
     - 10 ps of hold at FF at freeze, plus what routing and flat timing lose
       against a block timed alone (the first routed engine lost 5 ps of hold
       after global routing). 25 ps ran the engine's hold repair out of
       buffers on scan shift paths (run record engine-route-2). The setup
       margin brought the engine to +32.9 ps at sign-off; 50 ps is the freeze
       target, so the next build repairs to 50.
   * - ``scan_en`` untimed and dont-touch in global placement
     - The flow puts a false path on ``scan_en`` (sign-off holds it at 0 in the
       functional mode), so setup repair doesn't spend itself on 5,000 scan
       enables, and the placer's buffering, which stopped with RSZ-2008 on that
       net at the top, leaves it to repair.
   * - Scan chains stitched after global placement, per clock net
     - A chain crosses between a gated and a free branch of the tree once per
       clock gate, so shift paths need few hold buffers. The engine's pins are
       fixed in the floorplan, which makes the flow skip placement without
       pins, so the stitch runs after global placement at both levels.
   * - Room at the macro pin edges
     - The fakeram inputs need about five hold buffers each, so the symbol
       files face each other across 12.96 um. The tap column is 60.48 um wide,
       because at 34.56 um the tail's adder tree spilled east of the east tap
       macro (run record engine-column).
   * - Views one corner a session, without drivers
     - With several corners loaded, every view gets the slow clock-to-output;
       with a driver, every arc carries its delay.
   * - ``global_connect`` after each placement step and the tree
     - ORFS joins supply pins only in its final report, so repair buffers
       stood on no supply net until then.
