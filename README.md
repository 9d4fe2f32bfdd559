# Kitalpha-TDFE

Kitalpha-TDFE is the per-survivor trellis decoder and decision-feedback back end
of a 32-channel ATSC 8-VSB demodulator, implemented on ASAP7 at 900 MHz. Four
hardened engine partitions (`tdfe_engine`, eight channels each) stand in a row
under the top level (`tdfe`), which distributes symbols, stages tap updates,
returns error values to the adaptation engine, merges the decoded bytes and
holds the register port. Each engine runs a 256-tap feedback tail over history
decisions, a 24-tap head per trellis state, and twelve interleaved 4-state
decoders per channel with modulo metrics and register-exchange survivors.

![Top level after its fifth routing, on the engine's final views: four engines along the south edge, the keep-out in the northwest corner (the picture of top-route-4, whose layout top-route-5 repeats)](runs/pictures/top-route-4.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with their fixes are in [doc/design_review.rst](doc/design_review.rst).
Run records are in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv) and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

The design is not signed off. Both levels have been through a complete
`signoff run` in one `make signoff`, and every miss is listed in
[signoff/pending](signoff/pending) and below.

## Targets and measured results

Every figure names its run (a row of `runs/runs.csv` or a `signoff` run) and
the commit. Every figure that involves the SRAMs rests on their typical-only
views (derated 10%), so those are estimates, and so are the power and drop
figures. Engine figures come from the ECO's eighth run (engine-eco-8, RTL
a3722d5, the frozen RTL, flow 440ccd2), top figures from its fifth routing
(top-route-5, RTL a3722d5, flow 9d3e32c), built on engine-eco-8's views. Both
sign-off runs and the own checks ran in one `make signoff` at 9d3e32c
(runs/top-route-5.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench on the full RTL against the model | every run passes | 11 of 11 runs pass | signoff bench on engine-eco-8 and top-route-5, a3722d5 |
| Engine sustained rate (workload) | at least 86.1 Msym/s | 108.52 Msym/s | signoff bench, a3722d5 |
| RTL line and branch coverage | 90% each | 100% and 100% (1219 lines, 472 branches) | signoff coverage on engine-eco-8, a3722d5 |
| Mutants caught, all / control | 85% / 70% | engine 93.3% / 95%; top 96.7% / 90% (29 of 30, 18 of 20) | engine-eco-8 and top-route-5 sign-off, a3722d5 |
| Engine cells | estimate 24,000, ceiling 48,000 | 38,032 synthesized, 49,900 placed instances (34,070 by sign-off's count, buffers and ties aside) | engine-eco-5 and engine-eco-8 (same cells), a3722d5 |
| Top cells (own level) | estimate 12,000, ceiling 24,000 | 24,388 synthesized cells by sign-off's count; 35,958 routed instances | top-route-5, a3722d5 |
| Engine outline and utilization | 1.8:1 at 52% | 217.5 x 121.8 um die, 26,479.9 um2 (1.786:1; core 1.8:1), 53.8% routed | engine-eco-8, own floorplan check |
| Top outline and utilization | 54% | 902.1 x 237.1 um die, 213,858 um2, 54.0% routed | top-route-5, own floorplan check |
| Engine setup at SS / hold at FF | met | +44.7 ps / +8.06 ps (met) | engine-eco-8 sign-off |
| Top setup at SS / hold at FF | met | +19.7 ps / -25.3 ps (4 endpoints); hold at TT -15.3 ps (1) (missed) | top-route-5 sign-off |
| Freeze margins, setup at SS / hold at FF | 50 ps / 10 ps | engine +44.7 / +8.06 ps, top +19.7 / -25.3 ps (missed) | sign-off runs above |
| Timing with M1 to M4 capacitance +10% | known before the update | engine setup +13.1 ps (-31.6), hold +8.2 ps (+0.1); top setup -10.0 ps (-29.7), hold -24.7 ps (+0.6); chip flat setup -10.0 ps, hold -31.9 ps | cap_margin on engine-eco-8 and top-route-5, flat on both |
| Flat timing of the chip, setup at SS / hold at FF | met | +19.7 ps / clk_fe -32.5 ps on 4 endpoints (missed) | flat_timing on top-route-5 with engine-eco-8 |
| Clock-pin slew at TT | at most 60 ps | engine 69.1 ps on 2 pins, top 159.9 ps on 9 pins (missed) | engine-eco-8 and top-route-5 sign-off |
| Data slew at SS | at most 320 ps | engine 523.2 ps on 7 pins, top 429.6 ps on 22 pins (missed) | engine-eco-8 and top-route-5 sign-off |
| Skew at port registers | within sign-off's bar | engine 29.9 ps clk_core, 26.4 ps clk_fe at SS (bars 55.5, 83.3) | engine-eco-8 sign-off |
| Engine against top registers across the boundary | within sign-off's bar (55.5 ps clk_core, 83.3 ps clk_fe) | worst 188.3 ps on clk_fe and 68.7 ps on clk_core at SS, 26 of 96 interfaces and corners over (missed) | port_skew on top-route-5 |
| Static IR drop, engine / top share | 1.5% / 1.5% | engine 0.68% VDD, 0.69% VSS; top 2.28% VDD, 1.95% VSS (missed) | engine-eco-8 and top-route-5 sign-off |
| Power at TT on the workload | - | engine 60.56 mW; chip 283.6 mW | engine-eco-8 and top-route-5 sign-off |
| Channels between engines | at most 12 um | at most 10.014 um | top-route-5 floorplan check |
| Keep-out 40 x 40 um, northwest | no cells, no M1 to M7 | no cell, no routed net, blocked on M1 to M7 | top-route-5 floorplan check |
| SLVT share of instances | at most 25% | 0% at both levels (0 of 49,900 and 0 of 35,958) | check-slvt on engine-eco-8 and top-route-5 |
| Scan chains, shift simulation | every chain shifts | engine 2 chains of 4,573 and 305 flops pass; top's 4 chains (11,046, 11,040, 2,235 and 54 stages through the engines) pass | shift_sim on engine-eco-8 and top-route-5 |
| Control outputs after reset, four-state | none unknown | 8,403 checks, none unknown | four_state, a3722d5 |
| DRC and LVS | no class beyond a stock block's | engine passes both; top passes LVS and fails DRC on M9.W.5 (164 markers: M9 straps 4.2 um wide, at most 2.0) | engine-eco-8 and top-route-5 sign-off (LVS by connectivity, the kit has no deck) |

## Status

RTL freeze is declared at commit a3722d5. From there on, an RTL change needs a
reason from a report, a review or a failing test. The last changes before the
freeze came from the runs: the head's tap and lane registers were declared
packed, so that sign-off's rtl check pairs them by name (runs/power-ir.rst),
the distributor decides each dispatch a cycle ahead (runs/top-dispatch.rst),
and the output merge no longer stores the byte bits that the engine holds low.
Line and branch coverage now runs in CI.

Both levels have been routed at the frozen RTL in make's order and through a
complete `signoff run`; neither is signed off.

- Engine (engine-eco-8, runs/engine-eco.rst): the routed engine is repaired
  on its routed parasitics by the ECO stage (`make engine-eco`), which then
  destroys every signal wire and routes the block again from a full global
  route. The new routing makes new misses on nets that the repair did not
  touch (setup -19.0 ps and 16 slew pins on engine-eco-5), so the stage then
  extracts the new routing in a session of its own and swaps RVT cells to
  LVT, which the kit draws with the same footprint and pins, on those paths
  and slews. Its sign-off ends OPEN with 25 groups passing, slack, DRC, LVS,
  routing, equiv, rtl, gatesim, ir, power, mutants and coverage among them:
  setup +44.7 ps at SS, hold +8.06 ps at FF. Open: clock-pin slew 69.1 ps at
  TT on 2 landing-bank pins, and data slew 0.5232 ns at SS on 7
  context-memory and adder-tree pins, which a change of threshold does not
  reach. Setup is 5.3 ps and hold 1.9 ps short of the freeze margins.
- Top (top-route-5, runs/top-route-5.rst): built in make's order on the
  views of engine-eco-8, 0 overflow, 0 router violations after 57 minutes
  on 15 threads, GDS. Its sign-off ends FAIL with 23 groups passing,
  crossings, constrained, equiv, rtl, LVS, routing, bench, power and mutants
  among them. Setup at SS passes at +19.7 ps. The misses, each with its
  cause in the run record:
  - drc: the M9 straps are 4.2 um wide, over the kit's 2.0 um maximum
    (M9.W.5, 164 markers).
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
  - Drop 2.28% on VDD and 1.95% on VSS against the 1.5% share.
- Flat timing on top-route-5 with engine-eco-8 meets setup at SS (+19.7 ps,
  against -66.4 ps on top-route-1) and misses hold at FF by 32.5 ps on the
  same four clk_fe paths.
- The top's grid has changed since top-route-5 (runs/top-route-6.rst): M9
  straps of 2.0 um at a 6.0 um pitch, within the deck's M9 width, 6 x 6 V7
  cuts at each M7/M8 crossing, and bumps fed over a 16 um pad on every M9
  strap of their net that the pad covers (`scripts/bumps.tcl`). Signals route
  on M7 and below, so the signal routing does not change. On top-route-5's
  database with its grid rebuilt this way, the drop alone reads 1.4699% on
  VDD and 1.2901% on VSS, within the 1.5% share, and sign-off's drc check
  finds no M9.W.5 marker and no rule beyond a stock block's. The top has not
  been built and signed off in make's order with this grid.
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
- `make signoff` ran through in one invocation at 9d3e32c, but on a build
  folder whose stages were all done, so it ran the two sign-offs and the own
  checks (10 passed, 3 failed: top port skew, flat timing and the flat run at
  +10% capacitance). It has not been run from a clean checkout. On this
  machine the chain takes about 44 minutes for the engine to GDS, 33 for its
  ECO and views, 40 for the top to global routing, 1 hour for the top's
  detailed routing, 12 minutes for the engine's sign-off, 45 for the top's
  and 25 for the own checks.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off
tool, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

    make ci             # the test command that CI runs (ends with "N passed, N failed")
    make engine-eco     # engine from RTL to GDS, then the timing ECO on its routed database (flow variant eco)
    make engine-views   # the engine's timing views and abstract, one corner a session, from the ECO's database
    make top-finish     # top from RTL to GDS, on the engine's views
    make signoff        # both levels from a clean checkout, sign-off at each, then scripts/own_checks.sh

`scripts/own_checks.sh` runs the project's own checks on the final databases:
floorplan, scan-chain and SLVT targets, skew across the partition boundary,
flat timing of the chip (`scripts/flat_timing.sh`), timing with M1 to M4
capacitance raised by 10% (`scripts/cap_margin.sh`), the scan shift simulation
through every chain and the four-state simulation of the top.
`tests/cases/generate.py` regenerates the bench's vectors from the model.
Build results go to `build/`, which may be a link to a cache folder.
