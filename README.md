# Kitalpha-TDFE

Kitalpha-TDFE is the per-survivor trellis decoder and decision-feedback back end
of a 32-channel ATSC 8-VSB demodulator, implemented on ASAP7 at 900 MHz. Four
hardened engine partitions (`tdfe_engine`, eight channels each) stand in a row
under the top level (`tdfe`), which distributes symbols, stages tap updates,
returns error values to the adaptation engine, merges the decoded bytes and
holds the register port. Each engine runs a 256-tap feedback tail over history
decisions, a 24-tap head per trellis state, and twelve interleaved 4-state
decoders per channel with modulo metrics and register-exchange survivors.

![Top level from the clean-checkout build (top-route-7): four engines along the south edge, the top's cells north of them, the keep-out in the northwest corner](runs/pictures/top-route-7.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review
findings with their fixes are in [doc/design_review.rst](doc/design_review.rst),
the kit update is described in [doc/kit_update.rst](doc/kit_update.rst) and
what chip integration needs is in [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv) and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

Release 1.0 is not declared. On the final RTL (028e45e), both levels have
been built in make's order (runs/make-order-16.rst). The engine's sign-off,
`signoff run signoff/tdfe_engine.toml`, ends **SIGNOFF PASS** with 28 groups
passing (engine-eco-16), now at 51.93% utilization on a core of 442 rows in
the same die, and its kit update ends **SIGNOFF PASS** with 29 groups. The
top is routed, finished and extracted with no router violation, and its
sign-off passes every timing, slew, clock, drop, bench, coverage and mutant
group, but ends **SIGNOFF FAIL** on three: macros, lvs and drc. The top's
database carries the engine's implementation abstract, whose obstructions
reach up to 45 nm further out than those of the final abstract that the
sign-off names, so the GDS's engine cell is not the database's and LVS does
not trace; and the top's DRC found 208 markers of M6.AUX.3 inside the
engines, by their places where the topmost M6 strap crosses the narrower core's edge, a row
that the engine's own sampled DRC did not reach. Both need the engine and the
top built again. The top also misses its freeze margins (setup +9.08 ps,
hold +4.60 ps), and its kit update has not run. Every open item is listed in
[signoff/pending](signoff/pending).

## State at the new outlines

On the final RTL (028e45e), built in make's order (runs/make-order-16.rst):
engine-route-13 and engine-eco-16 at 58db964 and before, top-route-12 at
9b0d443 and before. The sign-off rows come from `signoff run` on those
layouts at 58db964 (engine) and after it (top, kit update), each named in
its row; the own checks were run one by one, not through
`scripts/own_checks.sh`.

| Target | Specification | Measured on the final RTL | Run, commit |
|---|---|---|---|
| Testbench on the full RTL against the model | every run passes | bench check 17 of 17 items at the top and 16 of 16 at the engine, the two reset runs and the new `burst_limit` case among them | top-route-12 and engine-eco-16 sign-off |
| Engine sustained rate (workload) | at least 86.1 Msym/s | 108.52 Msym/s | engine-eco-16 sign-off |
| RTL line and branch coverage | 90% each | 100% and 100% (1,232 lines, 474 branches) through the top's bench | top-route-12 sign-off |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90%; engine 96.7% / 95% (two survivors, argued equivalent below) | top-route-12 and engine-eco-16 sign-off |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups pass; but see the M6.AUX.3 row below, which its sampled DRC did not reach | engine-eco-16, 58db964 |
| Engine setup at SS / hold at FF | met | +67.47 ps / +15.13 ps; shift mode setup +2.6738 ns at SS | engine-eco-16 sign-off |
| Freeze margins at the engine, setup at SS / hold at FF | 50 ps / 10 ps | +67.47 ps (met) / +15.13 ps (met) | engine-eco-16 sign-off |
| Engine data slew at SS | at most 320 ps | 256 ps, 0 pins over | engine-eco-16 sign-off |
| Engine clock-pin slew at TT | at most 60 ps | 38.4 ps, 0 of 4,878 pins over | engine-eco-16 sign-off |
| Engine skew at port registers, SS | 55.5 ps clk_core, 83.3 ps clk_fe | 27.0 ps / 9.1 ps | engine-eco-16 sign-off |
| Engine router violations | none | 0 after routing and after each ECO round | engine-route-13, engine-eco-16 |
| Engine drop, VDD / VSS | at most 1.0% | 0.849% / 0.735% (estimate: typical-only SRAM views) | engine-eco-16 sign-off |
| Engine power at TT on the workload | - | 60.02 mW (estimate: typical-only SRAM views) | engine-eco-16 sign-off |
| Engine DRC, LVS, equiv, gatesim, crossings | pass | pass (crossings 5 of 5; DRC on 60 of 299 windows) | engine-eco-16 sign-off |
| Engine die and utilization | 27,230-27,510 um2 at 1.8:1; 52% within 1 point | 222.102 x 123.39 um, 27,405.2 um2, 1.8000:1; **51.93%** (6,159 um2 of cells and 7,348 um2 of macros over a 26,009 um2 core); 14 of 14 floorplan checks pass | own floorplan check on engine-eco-16 (`make CHECK_STAGE=6_final engine-check-floorplan`) |
| Kit update, engine | SIGNOFF PASS of the ECO configuration | **SIGNOFF PASS**, 29 groups pass; setup +49.86 ps at SS, hold +15.50 ps at FF with the scaled rules; 0 banned instances, 6 cells added, 0 router violations, utilization 51.934% | engine-kitupdate-4 sign-off at 58db964, with its utilization row removed from signoff/pending |
| Top global routing | no overflow | 0 overflow, 489,106 um; setup +59.52 ps and hold +19.37 ps on the global routes | top-route-12 |
| Top detailed routing | no violation | 0 violations after 9 passes, 1 h 31 min on 10 threads; after the finish's repair round (147 cells changed) 0 after 6 passes in 17 min | top-route-12 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 26 groups pass; macros, lvs and drc fail on the engine's abstract (the database's is the implementation one) and drc also on 208 M6.AUX.3 markers inside the engines | top-route-12 sign-off at 58db964, with the seven pending rows of earlier layouts removed (committed with its record) |
| Top setup at SS / hold at FF | met | +9.08 ps (into u_engine0/dec_ready) / +4.60 ps; hold +22.97 ps at TT | top-route-12 sign-off |
| Freeze margins at the top, setup at SS / hold at FF | 50 ps / 10 ps | +9.08 ps / +4.60 ps (**both missed**) | top-route-12 sign-off |
| scan_en in shift mode at the top, setup at SS | met | +1.4178 ns, into u_engine3/scan_en | top-route-12 sign-off |
| Top data slew at SS / TT / FF | within Liberty's limits | 0 pins over; worst 199.3 ps at u_engine3/tap_wdata[115] (limit 250 ps from the engine views) | top-route-12 sign-off |
| Top clock-pin slew at TT | at most 60 ps | 55.8 ps, 0 of 4,913 pins over | top-route-12 sign-off |
| Top drop, VDD / VSS | at most 2.0% | 1.4617% / 1.3343% | top-route-12 sign-off |
| Chip power at TT on the workload | - | 281.5 mW (estimate: typical-only SRAM views) | top-route-12 sign-off |
| Top utilization | 54% within 1 point | 54.09% on the routed database before the finish (23 of 23 floorplan checks pass) | own floorplan check on top-route-12's 5_route.odb, run alone |
| Flat timing of the chip, setup at SS / hold at FF | met | setup -39.8 ps on 4 clk_core endpoints into u_engine0's output clock gates (**missed**); hold +4.6 ps | `scripts/flat_timing.sh` on top-route-12 with engine-eco-16 |
| Engine against top registers across the boundary | within sign-off's bar | 24 of 96 interfaces and corners over, worst clk_fe 184.6 ps at SS (bar 83.3) (**missed**) | `make top-port-skew` on top-route-12 |
| Kit update, top | SIGNOFF PASS of the ECO configuration | not run | - |

Four flow changes made this build (runs/make-order-16.rst). The engine's
core is 442 rows of 4,036 sites inside the same die (5db43c0), for 52% of
the final RTL's 6,159 um2 of cells, where the 449-row core gave 50.75%. The
engine views give every input but the clocks a 250 ps transition limit
(06b8b72): write_timing_model writes none, so on top-route-11 no repair and
no sign-off read the slew at the engines' pins, which reached 891 ps, and
the finish's repair round needed 205 buffers halfway along those nets, in
the rows beside the pins. At the top, global routing takes the tree's
non-default rule off the nets between stacked clock delay buffers (a9eee51),
without which its incremental route stopped on one gcell at engine 2's
`clk_fe` pin, and the finish's repair round takes the non-default rules off
before it routes its changes (9b0d443): the rules that the router kept on
existing clock wires held about 670 of the 1,221 violations after two passes
of top-route-11's repair routing. The repair round now changes 147 cells
(top-route-11: 460) and routes them to 0 violations in 6 passes and 17
minutes (top-route-11: 1,221 after 2 passes of 27 minutes each, and a stop).
The tree-step fix (4cb75d2), the top's `scan_en` tree (e6b1b56, 4fc4298)
and the finish's repair round on the routed database (c30f6eb) came in the
build before (runs/make-order-15.rst).

![Engine after its timing ECO (engine-eco-16): macros outlined, standard cells grey](runs/pictures/engine-eco-16.png)

![Top after its finish (top-route-12): four engines along the south edge, the top's cells north of them](runs/pictures/top-route-12.png)

The limits changed at RTL freeze set the engine's die to 27,230-27,510 um2 at
1.8:1 and the top's to 218,300-222,700 um2. The flow builds the engine at
222.102 x 123.39 um (27,405 um2, with a core of 217.944 x 119.34 um) and the
top at 920.646 x 239.49 um (220,486 um2). The figures above come from make's stages in one build folder
during one session, not from one `make signoff` from a clean checkout.

`make signoff` now runs the whole chain of the release in five phases
(`flow/signoff.sh`): the engine to GDS, then its timing ECO beside the top's
build, then the engine's sign-off and kit update beside the top's finish,
then the top's sign-off and the engine's ECO sign-off beside the top's kit
update, and last the top's ECO sign-off, the own checks of both builds
(`OWN_VARIANT=frozen` and `kitupdate`) and the hand-off views. It has not
yet run as a whole.

CI (`.ci/run` on a fresh clone at c30f6eb with an empty HOME, at nice 10
beside two routings): 11 passed, 0 failed, in 37 min 56 s; on d4cc262 with
the machine otherwise idle it took 11 min 44 s (runs/ci.rst).

Limits of the bench's reset runs (`reset_pulse`, `reset_set_end`, read from
their bench code and runs): after a core pulse the bench holds `sym_ready`
and `tap_ready` low for at least 64 `clk_core` cycles after the release, a
floor derived from the specification, while the design raises them after
about 154 ns, so a ready between the two would not be caught; after an fe
pulse it holds them low only through the first `clk_fe` edge after the
release. After some short `rst_fe_n` pulses `sym_ready` rises for one
`clk_fe` cycle about 8 ns after the release and takes a symbol, falls while
the engines restart their channels, and rises again at about 154 ns; the
specification allows this, and the records come out right. Rounds cut by the
next pulse are checked for values and order, not completeness; the last
round is checked in full. A faulty set's early last flag is on word 4 or
later, since a shorter set may be lost whole in the crossing, which the
specification leaves uncounted.

What this build leaves open, each with its row in signoff/pending:

- **The top is placed and routed on the engine's implementation abstract.**
  The views written from engine-route-13 before its timing ECO give the
  engine obstructions from (2.106, 0.796) to (220.667, 123.39) um on every
  layer; the final views, which the top's sign-off names, give (2.106,
  0.841) to (220.631, 123.39). The pins are the same and the final
  obstructions lie inside the ones the top routed around, but the database
  keeps the implementation master, so macros, lvs and drc fail on it and LVS
  does not trace. An abstract whose obstructions depend only on the outline
  and pins would make the two views equal; either that or a finish rebuilt on
  the final abstract needs the top built again.
- **M6.AUX.3 inside the engines.** The top's DRC, on 447 of its 2,232
  windows, found 208 markers of "M6 may not bend" along a row 121.06 um up
  in each engine, every 5.4 um. By their places they lie where the engine's
  topmost VSS strap on M6 (121.059 to 121.347 um) crosses the edge of the
  narrower core (121.23 um) over the ends of the M5 straps. The engine's own
  DRC, on 60 of its 299 windows, did not sample that row, so its SIGNOFF
  PASS does not cover it. The strap offset must keep every strap inside the
  core; the engine and the top must then be built again.
- **Top freeze margins.** Setup +9.08 ps at SS and hold +4.60 ps at FF pass
  sign-off but miss the 50 ps and 10 ps freeze margins.
- **Flat timing** misses setup by 39.8 ps at SS on 4 endpoints, from the
  top's output merge into engine 0's output clock gates through `dec_ready`,
  while the top's sign-off, which times the engine by its Liberty, passes
  that pin at +9.08 ps; the path was not read further. The own port-skew
  check has 24 of 96 interfaces and corners over its bar.
- **The top's kit update** did not run. Its repair round would run with the
  engine's settings (clock pins over 60 ps at SS, non-default rules kept),
  which the top's finish no longer uses; the kit-update recipe needs the
  top's settings first.

The engine's mutant check passes its limits (engine-eco-16's sign-off: 29
of 30 of all, 19 of 20 of control). Of the three mutants that survived
engine-eco-15's draw, 10 of all (`u_sequencer.excluded[7]` stuck at 0 in the
sequencer's fall-back choice of a channel with any buffered symbol) is now
caught, by the bench case `burst_limit` (a4107be): a tap set that waits
through a burst ending at its 48-symbol limit must commit before the
channel's next burst. Two survive with no test: 14 of all (the symbol
buffer's register-file read enable stuck at 1 on macro 0) and 94 of control
(`u_symbol_buffer.read_tag` stuck at 1 as the load condition of `entry`). By
a reading of the RTL, neither changes an output under any input: `entry` is
loaded from the word that the register file read at the same address in the
cycle before, is used only in the classify cycle of the same slot, and no
read happens in between, so extra reads and loads give the same value. That
is reasoning, not a proof, and sign-off's own analysis did not decide them.

A known weakness of the stage keys: the timing ECO's keys hash its scripts
and input databases but not `flow/flow.mk`, whose recipes set the third
round's setup margin, so a change to a recipe's variables alone does not
run the ECO again. The kit update's key now hashes `flow/kitupdate.mk`.

The figures in the table below come from the earlier outlines (engine
217.5 x 121.8 um, top 902.1 x 237.1 um), which the new die-area goals no
longer allow. They stay as the last complete clean-checkout run.

## Targets and measured results at the earlier outlines

Every figure names its run (a row of `runs/runs.csv` or a `signoff` run) and
the commit. Every figure that involves the SRAMs rests on their typical-only
views (derated 10%), so those are estimates, and so are the power and drop
figures. All figures come from one `make signoff` from a clean checkout at
d992709 (RTL a3722d5, the frozen RTL): the engine's run engine-eco-9 and the
top's run top-route-7, built on engine-eco-9's views (runs/make-signoff.rst).
They repeat engine-eco-8 and top-route-5 figure for figure, but for the top's
new grid.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench on the full RTL against the model | every run passes | 11 of 11 runs pass | signoff bench on engine-eco-9 and top-route-7, a3722d5 |
| Engine sustained rate (workload) | at least 86.1 Msym/s | 108.52 Msym/s | signoff bench, a3722d5 |
| RTL line and branch coverage | 90% each | 100% and 100% (1219 lines, 472 branches) | signoff coverage on engine-eco-9, a3722d5 |
| Mutants caught, all / control | 85% / 70% | engine 93.3% / 95%; top 96.7% / 90% (29 of 30, 18 of 20) | engine-eco-9 and top-route-7 sign-off, d992709 |
| Engine cells | estimate 24,000, ceiling 48,000 | 38,032 synthesized, 49,900 placed instances (34,070 by sign-off's count, buffers and ties aside) | engine-eco-9 (the cells of engine-eco-5 and engine-eco-8), d992709 |
| Top cells (own level) | estimate 12,000, ceiling 24,000 | 24,388 synthesized cells by sign-off's count; 35,958 routed instances | top-route-7, d992709 |
| Engine outline and utilization | 1.8:1 at 52% | 217.5 x 121.8 um die, 26,479.9 um2 (1.786:1; core 1.8:1), 53.8% routed | engine-eco-9, own floorplan check |
| Top outline and utilization | 54% | 902.1 x 237.1 um die, 213,858 um2, 54.0% routed | top-route-7, own floorplan check |
| Engine setup at SS / hold at FF | met | +44.7 ps / +8.06 ps (met) | engine-eco-9 sign-off |
| Top setup at SS / hold at FF | met | +19.7 ps / -25.3 ps (4 endpoints); hold at TT -15.3 ps (1) (missed) | top-route-7 sign-off |
| Freeze margins, setup at SS / hold at FF | 50 ps / 10 ps | engine +44.7 / +8.06 ps, top +19.7 / -25.3 ps (missed) | sign-off runs above |
| Timing with M1 to M4 capacitance +10% | known before the update | engine setup +13.1 ps (-31.6), hold +8.2 ps (+0.1); top setup -10.0 ps (-29.7), hold -24.7 ps (+0.6); chip flat setup -10.0 ps, hold -31.9 ps | cap_margin on engine-eco-9 and top-route-7, flat on both |
| Flat timing of the chip, setup at SS / hold at FF | met | +19.7 ps / clk_fe -32.5 ps on 4 endpoints (missed) | flat_timing on top-route-7 with engine-eco-9 |
| Clock-pin slew at TT | at most 60 ps | engine 69.1 ps on 2 pins, top 159.9 ps on 9 pins (missed) | engine-eco-9 and top-route-7 sign-off |
| Data slew at SS | at most 320 ps | engine 523.2 ps on 7 pins, top 429.6 ps on 22 pins (missed) | engine-eco-9 and top-route-7 sign-off |
| Skew at port registers | within sign-off's bar | engine 29.9 ps clk_core, 26.4 ps clk_fe at SS (bars 55.5, 83.3) | engine-eco-9 sign-off |
| Engine against top registers across the boundary | within sign-off's bar (55.5 ps clk_core, 83.3 ps clk_fe) | worst 188.4 ps on clk_fe and 68.7 ps on clk_core at SS, 26 of 96 interfaces and corners over (missed) | port_skew on top-route-7 |
| Static IR drop, engine / top share | 1.5% / 1.5% | engine 0.68% VDD, 0.69% VSS; top 1.47% VDD (10.3 mV), 1.29% VSS (met, by 0.03% on VDD) | engine-eco-9 and top-route-7 sign-off |
| Power at TT on the workload | - | engine 60.56 mW; chip 283.6 mW | engine-eco-9 and top-route-7 sign-off |
| Channels between engines | at most 12 um | at most 10.014 um | top-route-7 floorplan check |
| Keep-out 40 x 40 um, northwest | no cells, no M1 to M7 | no cell, no routed net, blocked on M1 to M7 | top-route-7 floorplan check |
| SLVT share of instances | at most 25% | 0% at both levels (0 of 49,900 and 0 of 35,958) | check-slvt on engine-eco-9 and top-route-7 |
| Scan chains, shift simulation | every chain shifts | engine 2 chains of 4,573 and 305 flops pass; top's 4 chains (11,046, 11,040, 2,235 and 54 stages through the engines) pass | shift_sim on engine-eco-9 and top-route-7 |
| Control outputs after reset, four-state | none unknown | 8,403 checks, none unknown | four_state, a3722d5 |
| DRC and LVS | no class beyond a stock block's | both levels pass both (the top's drc group failed only on its pending row of M9.W.5, since removed) | engine-eco-9 and top-route-7 sign-off (LVS by connectivity, the kit has no deck) |

## Status

RTL freeze is declared at commit a3722d5. From there on, an RTL change needs a
reason from a report, a review or a failing test. One change has been made
since, at f2666b9, for two faults that the bench's `reset_pulse` and
`reset_set_end` runs show on the frozen RTL (both fail there and pass on
f2666b9, e9000fc):

- The crossings' state synchronizers had no reset, so after a reset pulse
  shorter than a period of the other clock they passed a value from before
  the other side's reset: an error FIFO sent old records, the tap FIFO passed
  old words that staging counted as a dropped set, and `sym_ready` rose while
  the engines still cleared their memories. The pointer synchronizers of the
  error, tap and symbol FIFOs and the engines' ready synchronizer now clear
  with their own side's link reset (`tdfe_sync_clear`).
- Tap staging took a word in the first `clk_core` edge of the link reset, so
  a set whose last word came then was committed and also counted as dropped,
  and a faulty word was counted twice. No word is taken in the link reset.

Shift mode now times `scan_en` against the registers of every clock, with
half of the 10 ns period (f2666b9); the flow times its hold in the
functional mode, and the engine's views keep its arcs, so that the top's
shift mode times it through the engines (220c537). The last changes before the
freeze came from the runs: the head's tap and lane registers were declared
packed, so that sign-off's rtl check pairs them by name (runs/power-ir.rst),
the distributor decides each dispatch a cycle ahead (runs/top-dispatch.rst),
and the output merge no longer stores the byte bits that the engine holds low.
Line and branch coverage now runs in CI.

The rest of this section describes the earlier outlines' clean-checkout
run; the new outlines' state is in the section above. At the new outlines
the engine's ECO stage has three rounds (the second and third route only the
nets they change, and rerun their routing when the router stops on a pin
without access point, `flow/eco_route.sh`), the top's strip under the engines
is blocked for signals, and the scan ports stand at the channel mouth nearest
their chains. `make signoff` has not yet run from a clean checkout at the new
outlines. In the build of runs/make-order-16.rst the engine took 44 minutes
from its floorplan to GDS on 15 threads and its three ECO rounds 1 h 56 min
on 5 threads, and the top took 1 h 31 min of detailed routing on 10 threads
beside them and 29 minutes for its finish.

Both levels have been built at the frozen RTL from a clean checkout in one
`make signoff` at d992709 (4 h 24 min on this machine, runs/make-signoff.rst),
which rebuilt the engine from RTL to GDS with its ECO and views, the top from
RTL to GDS on those views, ran the sign-off command at each level and then
`scripts/own_checks.sh`. Every stage repeated its earlier run figure for
figure (engine-route-7, engine-eco-8, top-route-5), so the build reproduces
from committed files. Neither level is signed off.

- Engine (engine-eco-9, runs/engine-eco.rst): the routed engine is repaired
  on its routed parasitics by the ECO stage (`make engine-eco`), which then
  destroys every signal wire and routes the block again from a full global
  route, extracts the new routing in a session of its own and swaps RVT
  cells to LVT, which the kit draws with the same footprint and pins, on
  the new routing's slow paths and slews. Its sign-off ends OPEN with 24
  groups passing (lock is N/A in a clone outside the project's folder):
  setup +44.7 ps at SS, hold +8.06 ps at FF. Open: clock-pin slew 69.1 ps at
  TT on 2 landing-bank and adder-tree pins, and data slew 0.5232 ns at SS on
  7 context-memory and adder-tree pins, on nets that the full reroute laid
  out again after the repair. Setup is 5.3 ps and hold 1.9 ps short of the
  freeze margins.
- Top (top-route-7, runs/make-signoff.rst): 0 overflow, 0 router violations
  after 62 minutes on 15 threads, GDS, with the grid of M9 straps 2.0 um wide
  at a 6.0 um pitch, 6 x 6 V7 cuts at each M7/M8 crossing and bumps fed over
  a 16 um pad on every M9 strap of their net under it (`scripts/bumps.tcl`).
  Its sign-off ends FAIL with 22 groups passing, among them LVS, routing,
  crossings, constrained, equiv, rtl, gatesim, power and mutants. The two
  failed groups, ir and drc, failed only on their pending rows, since
  nothing under them fails any more: drop 1.4699% on VDD and 1.2901% on
  VSS, within the 1.5% share (by 0.03% on VDD), and no M9.W.5 marker nor any
  rule beyond a stock block's. Those rows are removed, and the top's
  sign-off run again on the same build at 83e5955 ends OPEN with 25 groups
  passing. Setup at SS passes at
  +19.7 ps. Open, each with its cause in runs/top-route-5.rst:
  - Hold -25.3 ps at FF on 4 endpoints into engines 1 and 3 on clk_fe. After
    routing, the clk_fe engines are clocked 40 to 50 ps later against the top
    registers than the tree step levelled them, because the clk_fe port's
    trunk of long-wire buffers, which the estimate times 70% too heavy, lies
    on the register tree's side only. Flat timing and the top's port skew
    show the same lag.
  - Data slew 0.4296 ns at SS on 22 pins, on nets routed on M2 in the
    1.08 um strip under the engines.
  - Clock-pin slew 159.9 ps at TT on 9 pins, behind two far-sink buffers
    that each serve sinks over 100 um apart.
  - levels: the engine's run is OPEN.
- Own checks: 10 pass and 3 fail, as on top-route-5: the top's port skew (26
  of 96 over, worst 188.4 ps on clk_fe), flat timing (setup met at +19.7 ps,
  hold at FF -32.5 ps on the same four clk_fe paths) and flat timing with
  M1 to M4 capacitance +10% (hold -31.9 ps).
- Second ECO round, trials (runs/engine-eco.rst, runs/top-route-6.rst). A
  second round (`flow/common/eco_fix.tcl`, not yet called by make) repairs
  on the new routing's extracted parasitics and routes again only the nets
  that it changes: slow clock pins get a buffer of their own, repair_design
  and a halfway buffer on nets still slow mend data slew, and hold is
  repaired to 15 ps. On a copy of engine-eco-8's database (engine-ecofix-1,
  before the halfway buffer) it took clock-pin slew to 39.9 ps and data slew
  to 2 pins, with setup +54.5 ps at SS and hold +14.8 ps at FF, within the
  freeze margins; with the halfway buffer (engine-ecofix-2) nothing fails at
  the engine's sign-off but the two engine rows of signoff/pending (setup
  +57.7 ps at SS, hold +14.2 ps at FF, clock-pin slew 40.1 ps, data slew
  0.2838 ns), and in a scratch clone whose pending list leaves those rows
  out it ends SIGNOFF PASS. These are trials in work folders of their own,
  not make's order. On the top, the same round's repair ran, but its
  routing was stopped unfinished for memory. The round joins the engine's
  ECO stage next, and then the top is built again on the new views.
- Trials of two clock fixes did not finish (runs/top-route-6.rst,
  runs/engine-eco.rst). Starting the engine chains at the end of the clk_fe
  trunk and grouping far sinks reached global routing with 0 overflow, setup
  +35.8 ps and hold +19.5 ps, but its detailed routing held 7 violations in
  the register port and was stopped; the engine with grouped far sinks
  mended slot[51] but routed another landing-bank register to 108 ps. Neither
  is in the flow.
- Review case S5 (engine power in the top's drop analysis): the top's
  sign-off takes each engine's power from the engine run that it names, at
  the engine's M6 supply pins (runs/power-ir.rst).
- On this machine the chain took 44 minutes for the engine to GDS, 39 for
  its ECO and views, 42 for the top to global routing, 62 for the top's
  detailed routing, 10 for its finish, 8.5 for the engine's sign-off, 33 for
  the top's and 25 for the own checks (runs/make-signoff.rst).

## Building and testing

The project needs the installed `signoff` command, which is its sign-off
tool, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

    make ci             # the test command that CI runs (ends with "N passed, N failed")
    make engine-eco     # engine from RTL to GDS, then the timing ECO on its routed database in three rounds (eco1, eco2, eco; flow variant eco)
    make engine-impl-views  # the engine's implementation views, one corner a session, from its routed database before the ECO
    make engine-views   # the engine's final timing views and abstract, one corner a session, from the ECO's database
    make top-route      # top from RTL to detailed routing, on the engine's implementation views (runs beside the ECO)
    make top-finish     # the top's finish: waits for the engine's final views, repairs the routed database once on them, merges the ECO's layout
    make engine-kitupdate top-kitupdate   # the kit update's ECO on copies of the frozen databases (flow variant kitupdate; not yet run to its end)
    make engine-kit-views  # the engine's views and insertion delays from its kit-update database, for the top's kit update
    make signoff        # both levels and their kit update from a clean checkout, the four sign-off runs, the own checks of both builds, the hand-off (flow/signoff.sh)
    make handoff        # each level's hand-off views from its kit-update database, into build/handoff (runs/handoff.rst)

`make signoff` runs the engine's timing ECO beside the top's build, each
with half of `NUM_CORES`: the top is placed, clocked and routed on the
engine's implementation views, and its sign-off, port-skew, flat-timing and
margin checks read the final views from the ECO. The engine's outline, pins
and blockages are the same in both; its timing arcs and insertion delays
can differ by what the ECO changed.

`scripts/own_checks.sh` runs the project's own checks on the final databases
(`OWN_VARIANT=kitupdate` on the kit update's, where it adds
`scripts/kit_update/check_eco.tcl`: no banned instance, and every macro and
engine where the frozen database has it; the +10% capacitance runs are left
out there, since the update's parasitics carry that rise):
floorplan, scan-chain and SLVT targets, skew across the partition boundary,
flat timing of the chip (`scripts/flat_timing.sh`), timing with M1 to M4
capacitance raised by 10% (`scripts/cap_margin.sh`), the scan shift simulation
through every chain and the four-state simulation of the top.
`tests/cases/generate.py` regenerates the bench's vectors from the model.
Build results go to `build/`, which may be a link to a cache folder.
