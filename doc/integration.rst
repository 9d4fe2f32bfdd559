Integration
===========

What chip integration needs to place and connect ``tdfe``, and, inside it,
the hardened ``tdfe_engine``. Ports, registers and protocols are in the
interface guide; the reasons behind the figures are in the specification.
This first version describes the frozen build at the outlines of RTL freeze.
``make handoff`` writes the hand-off views of each level from its kit-update
database into ``build/handoff`` (GDS, LEF, Liberty for SS, TT and FF, the
netlist with and without physical cells, SPEF per corner and a standalone SDC
per mode). The kit-update databases do not exist yet, so the target has run
only as a trial on the engine's routed database before its ECO
(runs/handoff.rst); the sections below say where a figure is not yet
measured.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Level
     - Die
     - Pins
   * - ``tdfe``
     - 920.646 x 239.49 um (220,486 um2), core inset 1.08 um on every side
     - West edge, between the engine row and the keep-out: ``clk_fe``,
       ``sym_*``, ``tap_*``, ``err_*``. East edge: ``dec_*``. South edge, at
       the mouth of the 10 um channel east of engine 1: ``clk_core``,
       ``clk_reg``, ``rst_core_n``, ``rst_fe_n``, ``rst_reg_n``, ``reg_*``,
       ``scan_in[3]``, ``scan_out[3]``; east of engine 0: ``scan_en``,
       ``scan_in[0]``, ``scan_out[0]``, ``scan_in[2]``; east of engine 2:
       ``scan_in[1]``, ``scan_out[1]``, ``scan_out[2]``. Signal pins on the
       flow's pin layers (M4 and M5). No pin on the north edge.
   * - ``tdfe_engine``
     - 222.102 x 123.39 um (27,405 um2, 1.8:1), core of 442 rows of 4,036
       sites (217.944 x 119.34 um), inset 1.89 to 2.16 um
     - Every signal pin on the north edge, on M5 tracks, at a place fixed by
       ``flow/tdfe_engine/pins.tcl`` so that the abstract keeps them from one
       build to the next. Supply pins on M6.

The engines stand in one row along the top's south edge, R0, with 10 um
channels; the 1.08 um strip between the south edge and each engine is blocked
for signal routing on M1 to M7.

Supply and drop budget
----------------------

The 3% static drop budget from the package to any cell is shared 2.0% for the
top (from its bumps to each engine's M6 supply pins) and 1.0% for the engine
(from those pins to its cells), on each rail. The top feeds its M9 grid from
the bumps listed in ``signoff/tdfe.bumps.toml`` (357 VDD and 348 VSS, written
by ``make feeds`` from the floorplan); its M7 straps land on the engine's M6
supply pins at the points listed in ``signoff/tdfe_engine.feeds.toml`` (3,762
VDD and 3,910 VSS, the vias that land on the engine's own pins). M8 and M9
carry supply only.

Measured at the new outlines: the engine's drop is 0.849% on VDD and 0.735%
on VSS (engine-eco-16 sign-off), and the top's 1.4617% and 1.3343%
(top-route-12 sign-off). All drop and power figures rest on typical-only SRAM views and are
estimates.

Keep-out
--------

A 40 x 40 um square in the top's northwest corner holds no cell and no M1 to
M7 shape; only the top's M8 and M9 supply straps cross it. The floorplan
check fails on any cell, wire or via there.

Clocks and resets
-----------------

``clk_core`` 900 MHz (1,111 ps), ``clk_fe`` 600 MHz (1,666 ps), ``clk_reg``
100 MHz (10 ns), each from its own pin. The top builds each engine's
``clk_core`` and ``clk_fe`` from the clock pin through a chain of buffers
balanced against the top's registers that face the engine. The three resets are active low and asynchronous at the pins
(``rst_core_n``, ``rst_fe_n``, ``rst_reg_n``); the interface guide gives each
one's domain, and the specification how the top synchronizes them.

Port budgets
------------

The top's SDC (``flow/tdfe/func.sdc``) gives every port its external delay:
the front-end interfaces 700 to 750 ps of the 1,666 ps period, the decoded
bytes 500 ps of 1,111 ps, the register port 5 ns of 10 ns. Inside the top,
each engine port has half of its period on either side of the boundary
(``signoff/tdfe_engine.toml``, ``[[timing.port]]``).

Scan
----

Four chains, each from ``scan_in[n]`` to ``scan_out[n]``, stitched by place:
chain 0 (clk_core, the top's western registers and engines 0 and 1), chain 1
(clk_core, eastern registers and engines 2 and 3), chain 2 (clk_fe, through
all four engines) and chain 3 (clk_reg, the register port's 54 flops). The
ASAP7 scan flop has only an inverted output, so chains invert where the
chain list says so. Shift with ``scan_en`` high at the shift period of the
shift mode's SDC; ``scripts/scan/shift_sim.py`` flushes every chain through
the routed netlist. Shift mode gives ``scan_en`` half of the 10 ns period
from its port. Inside the top it reaches the engines' ``scan_en`` pins and
the top's scan flops and clock gates through a clustered buffer tree that
the flow builds after global placement (``flow/tdfe/place_post.tcl``).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Corner and source
   * - ``tdfe_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF timing models of the engine, each written in a session of
       its own from the ECO database with its routed SPEF
       (``flow/common/views.tcl``)
   * - ``tdfe_engine.lef``
     - The engine's abstract, from the slow corner's session
   * - GDS, netlists, SPEF and SDC of each level
     - In the build folder under ``results/asap7/LEVEL/``; not yet copied
       into standalone hand-off files

Not checked
-----------

- The engine is signed off at the new outline (engine-eco-16); the top is
  not (top-route-12 fails macros, lvs and drc). The open items are in
  ``signoff/pending`` and the README.
- The top is placed and routed on the engine's implementation abstract and
  finished on its final views; the two abstracts differ in their
  obstructions, so the top's database does not yet carry the abstract that
  is handed off.
- The engine's layout breaks M6.AUX.3 along its topmost M6 strap (seen in
  the top's DRC); the engine's own sampled DRC did not reach that row.
- Flat timing misses setup by 39.8 ps at SS into engine 0's output clock
  gates, and 24 of 96 engine interfaces and corners are over the own
  port-skew bar (top-route-12 with engine-eco-16).
- The SRAMs have typical-only views, derated 10% at SS: every path through
  them is an estimate.
- The kit has no LVS deck; LVS is by connectivity of the GDS to cell pins.
- The hand-off target has not run on the kit-update databases, which do not
  exist yet; its one trial wrote the engine's files from a database before
  the ECO.
