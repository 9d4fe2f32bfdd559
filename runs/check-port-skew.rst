Clock skew across the engine boundary
=====================================

The specification balances the top's clock tree against each engine's
insertion delay. Sign-off holds the registers on port paths near their mean
clock arrival within one level, but judges nothing across the boundary.
``signoff help timing`` and ``signoff help levels`` say:

.. code-block:: text

   - clocks: a built tree; ...; at every corner, registers on port paths within 2% of the period or 300 ps of the mean (with macros 3% or 500; ASAP7 5% or 30).
   Not judged: flat timing, the block's Liberty against its layout, and whether the levels' budgets match.
   ... Its clock_skew_ns and clock_latency_ns count only its own registers, not macros' pins or blocks' registers.

``scripts/port_skew.tcl`` covers the rest in two runs, both through the
flow's ``run`` target so that the corners' Liberty files and the level's SDC
are set. Clocks are propagated and timed with ``scan_en`` held low, as at
sign-off, at the slow, typical and fast corners.

- At the engine it finds the port registers of each interface (``sym_``,
  ``tap_``, ``cfg_``, ``sts_``, ``err_``, ``dec_``, ``rst_``; scan aside),
  and writes their insertion delay per clock and corner. Insertion counts
  from the loads of the clock port, so the SDC's driver at the port (15.4 ps
  on clk_core at the slow corner) is left out, because the top measures its
  own tree up to the engine's clock pin.
- At the top it takes the clock arrival at each engine's clock pins and
  finds the top registers that face each engine interface. Each of them is
  held to the pin's arrival plus the mean insertion of the engine's port
  registers of that interface, within sign-off's bar for port registers on
  ASAP7: 5% of the period or 30 ps, whichever is larger (55.5 ps on
  clk_core, 83.3 ps on clk_fe).

The databases were copied into a work folder under ``build/`` first.

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/tdfe_engine/config.mk WORK_HOME=... TDFE_ROOT=$PWD run \
     RUN_SCRIPT=$PWD/scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew \
     TDFE_LEVEL=tdfe_engine TDFE_ODB=engine-flow/6_final.odb TDFE_INSERTION=engine-flow/insertion.txt
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/tdfe/config.mk WORK_HOME=... TDFE_ROOT=$PWD \
     ENGINE_VIEWS=engine-flow/views run RUN_SCRIPT=$PWD/scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew \
     TDFE_LEVEL=tdfe TDFE_ODB=top-cts/4_cts.odb TDFE_INSERTION=engine-flow/insertion.txt

Each run takes about a minute.

Engine insertion
----------------

Routed engine of eb1f675 (``6_final.odb`` with its SPEF), from the loads of
the clock port, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Port registers
     - Slow, mean (range)
     - Typical, mean
     - Fast, mean
   * - ``cfg_``
     - clk_core
     - 4
     - 312.4 (289.4 to 335.2)
     - 227.4
     - 178.5
   * - ``dec_``
     - clk_core
     - 41
     - 283.3 (277.7 to 302.9)
     - 203.6
     - 157.9
   * - ``err_``
     - clk_core
     - 80
     - 289.4 (285.6 to 292.0)
     - 207.7
     - 160.6
   * - ``rst_``
     - clk_core
     - 2
     - 289.8 (289.5 to 290.2)
     - 211.2
     - 166.3
   * - ``sts_``
     - clk_core
     - 10
     - 304.8 (289.0 to 350.7)
     - 224.0
     - 177.4
   * - ``tap_``
     - clk_core
     - 141
     - 310.4 (289.3 to 345.6)
     - 229.8
     - 183.1
   * - ``rst_``
     - clk_fe
     - 1
     - 120.7
     - 87.3
     - 68.1
   * - ``sym_``
     - clk_fe
     - 30
     - 126.4 (120.5 to 150.0)
     - 91.1
     - 71.0

The mean of all 4573 clk_core registers is 303.6 ps at the slow corner and
of the 305 clk_fe registers 133.3 ps. The engine's timing views give clock
tree paths of 165.2 to 478.8 ps on clk_core (mean 322.0) and 111.2 to
150.4 ps on clk_fe (mean 130.8) at the slow corner, so a tree balanced on the
views' mean would place the top's registers 10 to 39 ps later than the
clk_core port registers.

Top against the engines
-----------------------

The top's clock tree database of 93b27aa (``4_cts.odb``, wires estimated from
placement) with the views of that engine. It fails 72 items, every clk_core
interface of every engine at every corner, and passes every clk_fe one:

.. code-block:: text

   port_skew: FAIL u_engine0 sts_ clk_core slow: 13 top registers 898.5 to 936.1, engine's 741.8 (pin 437.0 + 304.8, 289.0 to 350.7), skew 194.3 against 55.5
   port_skew: FAIL u_engine2 dec_ clk_core slow: 31 top registers 900.2 to 904.5, engine's 749.7 (pin 466.4 + 283.3, 277.7 to 302.9), skew 154.8 against 55.5
   port_skew: pass u_engine1 sym_ clk_fe slow: 30 top registers 619.7 to 640.3, engine's 564.6 (pin 438.2 + 126.4, 120.5 to 150.0), skew 75.7 against 83.3
   port_skew: FAIL, 72 items                                               exit 1

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Bar
   * - clk_core
     - 194.3
     - 140.6
     - 116.1
     - 55.5
   * - clk_fe
     - 77.9
     - 76.7
     - 74.9
     - 83.3

At the slow corner the clk_core tree reaches the engines' clock pins at 437
to 466 ps and the top's registers that face them at 892 to 952 ps. The
engines add only 283 to 312 ps, so their port registers see the edge about
150 to 190 ps before the top's registers do. The pins lead the top's registers by
about 440 to 500 ps, close to the views' longest clock tree path (478.8 ps),
so the tree probably allowed for that figure rather than for the port
registers' insertion. This was not traced further. The engines' clock pins
need about 160 ps more delay on clk_core (or the top's leaves less) before
this passes. clk_fe passes with
2 to 6 ps to spare at the worst interfaces.

A bad input
-----------

An insertion file with one short line stops the top's run:

.. code-block:: text

   port_skew: FAIL unparsed line in .../insertion_short.txt: tdfe_engine tap clk_core slow 141 289.3 310.4   exit 1

A missing file stops it with Tcl's error, and an engine interface without
any port register, a partition interface without an insertion entry, or a
level without any propagated clock fails as well.

Not run
-------

Shift mode was not measured, and the top has no routed database yet, so its
figures rest on estimated wires. The top's 4_cts database and the engine's
views are from before scan was stitched in the flow. The check has not yet
been seen to pass at the top.
