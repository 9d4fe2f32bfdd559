Kit update
==========

The kit update bans the smallest-area inverter and buffer of each threshold
flavour and every SLVT flip-flop, and raises M1 to M4 capacitance by 10%. It
is applied by script to copies of the frozen databases of both levels and
closed by ECO there. This note gives the method, the banned cells and what
the update cost. The cost table is incomplete: neither level has a final
kit-update database yet. The engine's figures come from engine-kitupdate-2
on the frozen engine of engine-eco-13, stopped in its routing.

Method
------

- **Banned list.** ``scripts/kit_update/banned_cells.py`` reads the
  installed ASAP7 Liberty (WC, R, L and SL, and the multi-bit flop
  libraries) and writes ``eco/banned_cells.txt``, which is committed with
  the generator named in its header. Ties in area go to the lower drive
  strength, then the name. Each banned cell gets the smallest allowed cell
  of the same function, flavour and pins; a banned SLVT flip-flop gets its
  LVT twin. The generator's runs and its failures on bad inputs are in
  runs/kit-update.rst.
- **Scaled capacitance.** ``scripts/kit_update/rules.tcl`` writes the kit's
  extraction rules with M1 to M4 capacitance times 1.10 at build time
  (``build/flow/kit_update/rcx_scaled.rules``).
  ``flow/common/wire_rc_kitupdate.tcl`` scales the flow's layer RC for
  M1 to M4 and the signal estimate alike. Only the kit-update stages and
  the ECO sign-off configurations read them, so a rebuild of the frozen
  design does not see the update (review case K2).
- **ECO stages** (``flow/kitupdate.mk``, ``eco/``), engine first, each on a
  copy of the frozen database in the flow variant ``kitupdate``:

  1. ``eco/swap.tcl``: remove fill, lock every cell that is not swapped,
     swap each banned instance with ``swapMaster``, legalize the swapped
     cells alone, fill again; fails if a banned instance remains or another
     cell moved.
  2. ``eco/swap_route.tcl`` and ``flow/eco_route.sh``: route again the nets
     of moved cells and of cells whose replacement draws its pins
     differently.
  3. Extraction with the scaled rules, then one repair round
     (``flow/common/eco_fix.tcl``) with the banned cells added to the
     don't-use list, setup and hold in the same round, routing only the nets
     it changes.
  4. The flow's final report and GDS; for the engine, its views for the
     top's kit update (``views_kitupdate``).

- **Sign-off.** ``signoff/tdfe_engine_eco.toml`` and
  ``signoff/tdfe_eco.toml`` include the same limits files, extract with the
  scaled rules at every corner, and hold a ``[frozen]`` table whose start is
  the frozen database.
- **Hand-off.** ``make handoff`` writes each level's views from its
  kit-update database (runs/handoff.rst).

Banned cells
------------

From ``eco/banned_cells.txt`` (29 cells):

.. list-table::
   :header-rows: 1

   * - Banned
     - Replacement
     - Area (um2)
   * - INVxp33 in R, L and SL
     - INVx1 of the same flavour
     - 0.04374 to 0.04374
   * - HB1xp67 in R, L and SL
     - BUFx2 of the same flavour
     - 0.05832 to 0.0729
   * - 23 SLVT flip-flops (DFFASRHQNx1, DFFHQNx1 to x3, DFFHQx4, DFFLQNx1 to
       x3, DFFLQx4, SDFHx1 to x4, SDFLx1 to x4, DFFHQNV2Xx1 to x3,
       DFFHQNH2V2Xx1 to x3)
     - the LVT twin of the same name
     - unchanged

The frozen flow already bars INVxp33 and HB1xp67 (its don't-use pattern
``*xp*``) and places no SLVT cell, so the frozen databases are expected to
hold no banned instance and the swap to change nothing. The update's cost
then comes from the capacitance alone.

What the update cost
--------------------

Frozen against ECO, per level and flat. "Not measured" means that no run has
given the figure yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, frozen
     - Engine, kit update
     - Top, frozen
     - Top, kit update
     - Flat
   * - Banned instances
     - 0 (engine-eco-13's database: the swap report of engine-kitupdate-2)
     - 0 to swap (engine-kitupdate-2); the final database is not yet built
     - not measured
     - not measured
     - -
   * - Worst setup slack at SS
     - -2.48 ps on 1 of 11,253 endpoints, total -2.48 ps (engine-eco-13
       sign-off)
     - -23.16 ps before repair, +17.05 ps after it in the round's own view
       (engine-kitupdate-2, routing unfinished)
     - not measured
     - not measured
     - not measured
   * - Worst hold slack at FF
     - +16.2 ps (engine-eco-13 sign-off)
     - +17.22 ps before repair, no hold miss to repair (engine-kitupdate-2)
     - not measured
     - not measured
     - not measured
   * - Cell area, utilization, power
     - 6,469.8 um2 of cells, 52.21%, 60.71 mW at TT (estimate: typical-only
       SRAM views) (engine-eco-13 sign-off)
     - repair: 8 buffers, 1 clone, 8 resized cells, +0.0% of area in the
       resizer's count (engine-kitupdate-2)
     - not measured
     - not measured
     - not measured
   * - Total negative slack per corner, instances by flavour
     - not measured by corner; SLVT 0% (engine-eco-12's own check)
     - not measured
     - not measured
     - not measured
     - not measured

Review cases K1 to K5 in doc/design_review.rst give the checks that cover
the update.
