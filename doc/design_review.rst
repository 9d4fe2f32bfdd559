Design review
=============

The review of the plan, made before design work from the requirements and
the plan alone, found the cases in the first table, and a second reading of
the plan found those in the second. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Where the covering run has not been made yet, the row says
so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 832 mod 12 = 4, so a decoder index of ``n mod 12`` puts sync symbols
       into the decoders and shifts their order every segment. Without a
       segment mark, a reset that loses 42 symbols leaves every decoder on
       another decoder's symbols for good.
     - Serious
     - ``sym_data`` marks segment start and field sync. The feedback runs
       in raw symbol time with sync levels fed back, only data symbols step
       the decoders in the A/53 order, and a channel restarts after any
       reset or lost symbol (at the next field sync, see S2).
     - Segment and field syncs in every bench stream; the per-domain reset
       runs and the lost-symbol case compare against the model after the
       restart.
   * - R2
     - Two 256x64 macros hold seven sets, not one per channel. With eight
       sets for engine 0 in staging and the adaptation engine not taking
       errors, engine 0 stalls mid-burst, no commit frees a slot, and
       ``tap_ready`` never rises.
     - Serious
     - Seven set slots with a pending table, commits to channels outside
       the current burst even while the engine is stalled, and replacement
       of a waiting set (S3).
     - Bench run with ``err_ready`` and ``dec_ready`` held low while sets
       for all eight channels of one engine arrive.
   * - R3
     - Tap macros are read every cycle and have no write mask. Streamed over
       64 bits a commit takes 70 cycles, and the rate falls to 80.0 Msym/s,
       below 86.1.
     - Serious
     - A 512-bit landing register, 8 stolen cycles per commit.
     - ``FIGURE engine_msym_s`` of the workload run, with sets at the full
       tap-port rate, against the goal of 86.1.
   * - R4
     - A set cut by a one-sided reset was framed by a header or a count, so
       the unreset side misframed every later set, or completed one
       channel's set with another's words.
     - Serious
     - Self-describing tap words (channel, index 0 to 93, last flag),
       commit only of complete in-order sets, partial sets dropped and
       counted.
     - Bench runs resetting ``clk_core`` alone and ``clk_fe`` alone in the
       middle of a set.
   * - R5
     - +10% M1 to M4 capacitance costs a wire-heavy SS path 30 to 35 ps,
       and a banned SLVT end flop about 16 ps more, against 30 ps kept.
       No hold margin at FF was kept.
     - Serious
     - At freeze at least 50 ps of setup slack at SS on ``clk_core`` and
       10 ps of hold at FF, LVT and RVT flops preferred, and a timing run at
       +10% M1 to M4 capacitance before the update.
     - The freeze timing run recorded in ``runs/`` (not run yet).
   * - R6
     - Head taps written back at the end of a burst could undo a commit
       made in the same switch slot.
     - Minor
     - Head taps are written only by a commit.
     - Bench run committing a set to a channel while it is in a burst.
   * - R7
     - A cleared 3-bit history entry reads as level -7 and feeds back full
       scale through every tap after a reset.
     - Minor
     - Decisions before the channel's start contribute nothing, in the RTL
       and in the model.
     - Reset runs compared against the model from the first symbol after
       the restart.
   * - R8
     - The error value used the best state's own sample, which belongs to
       its predecessor.
     - Minor
     - The error is ``z`` of the surviving predecessor minus the level on
       that branch.
     - Model comparison of every error record.
   * - R9
     - 0.12 um2 per instance is below the smallest 2-input gate once 3,000
       flops and 3,300 hold buffers are counted.
     - Minor
     - 0.145 um2 and 27,000 instances per engine, 197 x 110 um, corrected
       after the first synthesis.
     - First synthesis cell count and the placed utilization script.
   * - R10
     - More than 32 tap units cannot be fed from 512 bits a cycle.
     - Minor
     - ``S = ceil(256 / min(TAP_UNITS, 32))``, legal values 32 and 48.
     - The specification's parameter table.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - History decisions taken at the next step of the symbol's own
       decoder arrive too late across a segment sync (decoder 0 steps at
       820 and next at 844, but the tail of 845 needs ``dh[820]`` during
       slot 844) and hundreds of symbols late across a field sync.
     - Serious
     - ``dh[m]`` is fixed when ``m + 12`` is processed: the survivor entry
       if ``m + 12`` steps the same decoder, else ``d~[m]``. The model
       uses the same rule.
     - Bench streams with long echoes across segment and field syncs,
       compared against the model.
   * - S2
     - Each decoder takes 69 symbols a segment, so after a restart at an
       arbitrary segment start the byte phase and the decoder order (which
       depends on the segment number modulo 3) are unknown, and every byte
       would be shifted.
     - Serious
     - A channel restarts only at a field sync, where decoder order and
       byte phase are fixed.
     - Lost-symbol and reset runs, compared against the model.
   * - S3
     - Sets for a channel in a stalled burst fill every slot, and a limit
       of one commit per burst blocks other channels' sets, so
       ``tap_ready`` waits on ``err_ready``.
     - Serious
     - A newer complete set replaces a waiting one of the same channel, and
       an engine commits to any channel outside its current burst with no
       per-burst limit, also while stalled. At most five of the seven
       slots can be held.
     - The stalled-engine bench run.
   * - S4
     - Field-sync symbols without a fixed level (the middle PN63, which
       changes sign every field, and the reserved symbols) would be fed
       back from a table with the wrong sign or content.
     - Serious
     - Such symbols are fed back from a two-level slicer on ``z``, and the
       last 12 from the previous segment's decisions.
     - Bench streams whose field syncs alternate the middle PN63 and carry
       random reserved symbols, with echoes across the field sync.
   * - S5
     - The top's drop analysis sees only its own six SRAMs (10 mW), not the
       engines' (72 mW of SRAMs before logic), so both levels can pass
       1.5% while the total exceeds 3%.
     - Serious
     - Each engine's total power from its workload run is applied at its
       M6 supply pins in the top's drop analysis, with the 1.5% limit kept.
     - The top's sign-off drop analysis, fed at its M9 bumps with each
       engine's 60 mW at the engine's M6 pins (run top-route-1): 4.29% on
       VDD at the middle of ``u_engine1``, so the case is shown and the top's
       grid over the engines is open.

Review of the changes at RTL freeze
-----------------------------------

Cases found in the outlines, the drop budget and the kit update that the
limits changed at RTL freeze. Each names the check or run that shows it and
its state in the build at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A run at +10% capacitance alone leaves out the kit update's cell
       swaps, which add load and delay even without SLVT, so it does not
       give the whole deficit that the update starts from. clk_fe needs a
       setup reserve in proportion to its period as well.
     - Serious
     - At freeze, swap the banned cells on a copy of each frozen database
       with the kit update's own list and script, time it at SS and FF with
       the scaled rules, and record the deficit and the added area. Keep
       75 ps of setup on clk_fe.
     - ``eco/swap.tcl`` in the kit-update stage (``flow/kitupdate.mk``) on a
       copy of the engine's ECO database (engine-kitupdate-1,
       runs/engine-eco-11.rst): 0 banned instances, since the frozen flow
       already bars INVxp33 and HB1xp67 (``*xp*``) and places no SLVT
       cell, so the swap adds no area or delay and the deficit is the
       capacitance's alone: setup at SS -32.6 ps with the scaled rules
       against -11.7 ps nominal, hold at FF +17.5 ps. Resolved for the
       swap; the margins themselves are missed (the README's table). Not
       run at the top.
   * - F2
     - The drop figures behind the shared budget came from the first
       outlines and from VDD only.
     - Serious
     - Measure both rails at both levels on the new outlines, and once more
       with the power of the case F1 copy, against the 1.0% and 2.0%
       shares.
     - Sign-off's drop analysis on engine-eco-11: 0.834% on VDD and 0.803%
       on VSS, within 1.0%. Since the F1 copy swaps nothing, its power
       differs from the frozen database's only by the scaled wire
       capacitance; that run was not made. The top at the new outline has
       not yet been routed, so its drops are not measured. Open at the top.
   * - F3
     - M8 and M9 carry the top's supply grid across the keep-out, while the
       top's signals are limited to M1 to M7; nothing checked that no
       signal wire uses them.
     - Minor
     - The specification states that M8 and M9 carry supply only. The
       floorplan check fails on a signal wire above M7 at the top or above
       M6 in the engine, and on any M1 to M7 wire or via in the keep-out.
     - ``scripts/check_floorplan.tcl`` (wire_layers, keepout_wires), each
       seen to fail on a bad copy (runs/check-floorplan-fault.rst). On the
       engine's routed database 14 of 14 checks pass. Resolved.
   * - F4
     - With three ECO rounds the engine's chain to its final views takes
       about 4.5 hours, and the top's build after it about 2.5 more, so one
       ``make signoff`` cannot end within its time goal while the top waits
       for the engine's ECO.
     - Serious
     - Build the top on implementation views written from the engine's
       routed database before its ECO, which has the same outline, pins and
       blockages, and run the top's build beside the ECO. The top's finish
       waits for the ECO and merges its layout; the top's sign-off and its
       port-skew, flat and margin checks read the final views, so a
       difference in the engine's arcs or insertion delays shows there.
     - ``flow/flow.mk`` (``impl_views``, the top's finish after the final
       views) and ``make signoff``. The first build in this order is
       recorded in runs/make-order-13.rst. Open until a complete run shows
       the top passing on the final views.

Review of the kit-update ECO
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The frozen database is filled, so a swapped cell one site wider has
       no legal site if only swapped cells may move.
     - Serious
     - The swap removes fill, locks every unchanged cell, legalizes only
       swapped and new cells into the free sites and fills again; it fails
       when an unchanged cell moved.
     - ``eco/swap.tcl``, tried on gcd and on planted copies of the engine
       (runs/kit-update.rst). The ECO sign-off's [frozen] placement figures
       are not yet run. Open until the ECO sign-off runs.
   * - K2
     - If the banned list or the scaled rules reached the frozen build, a
       rebuild of the frozen design would already avoid the banned cells,
       and the cost note would compare the update with itself.
     - Serious
     - Only the kit-update stages (``flow/kitupdate.mk``) and the freeze-time
       trial read the list, the scaled rules and the scaled layer RC.
     - ``flow/kitupdate.mk``: the frozen stages' keys name none of these
       files. The banned count on the frozen engine is 0, not the nonzero
       count the case expects, because the frozen don't-use list already
       bars the banned inverter and buffer and the flow places no SLVT
       cell; so the comparison stands only on capacitance. Resolved.
   * - K3
     - Several cells share the smallest area of one function and flavour
       (INVxp33, INVxp67 and INVx1 at 0.04374 um2).
     - Minor
     - The generator breaks ties by the lower drive strength, then by name,
       and prints the rule in its output.
     - ``scripts/kit_update/banned_cells.py`` and the header of
       ``eco/banned_cells.txt``. Resolved.
   * - K4
     - Replacements of banned hold buffers are faster, so hold at FF gets
       worse after the swap.
     - Serious
     - Hold is repaired in the same round as setup (``eco_fix.tcl``:
       setup, then hold to 15 ps), and the round prints both before it
       repairs.
     - engine-kitupdate-1 printed hold +17.5 ps before its repair, and its
       repair found no hold miss. engine-kitupdate-2, on engine-eco-13's
       database, printed +17.22 ps at FF before its repair, and its repair
       found no hold miss either. No hold buffer was banned in this build,
       so the case did not arise. The figure after routing is not yet
       measured. Open until the ECO sign-off runs.
   * - K5
     - The ECO build has about one point of utilization headroom (about
       266 um2 in the engine).
     - Serious
     - Report the swap's and the repair's added area per level against it.
     - The swap report (``area_added_um2``, 0 at the engine) and the ECO
       sign-off's ``cells_added`` goal (at most 3,650 BUFx2, the 266 um2).
       engine-kitupdate-2's repair added 7 buffers for slew and 1 halfway
       buffer, cloned 1 cell and resized 2 for slew and 6 for setup (15
       cells new, resized or moved in all), which the resizer reports as
       +0.0% of area; the sign-off's figure is not yet measured. Open.
