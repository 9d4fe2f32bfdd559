# Kitalpha-TDFE

Kitalpha-TDFE is the per-survivor trellis decoder and decision-feedback back end
of a 32-channel ATSC 8-VSB demodulator, implemented on ASAP7 at 900 MHz. Four
hardened engine partitions (`tdfe_engine`, eight channels each) stand in a row
under the top level (`tdfe`), which distributes symbols, stages tap updates,
returns error values to the adaptation engine, merges the decoded bytes and
holds the register port. Each engine runs a 256-tap feedback tail over history
decisions, a 24-tap head per trellis state, and twelve interleaved 4-state
decoders per channel with modulo metrics and register-exchange survivors.

![Top level after its first routing: four engines along the south edge, the keep-out in the northwest corner](runs/pictures/top-route-1.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with their fixes are in [doc/design_review.rst](doc/design_review.rst).
Run records are in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv) and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

The design is not signed off. Both levels have been through a complete
`signoff run`, and every miss is listed in [signoff/pending](signoff/pending)
and below.

## Targets and measured results

Every figure names its run (a row of `runs/runs.csv` or a `signoff` run) and
the RTL commit. Every figure that involves the SRAMs rests on their
typical-only views (derated 10%), so those are estimates, and so are the power
and drop figures. Engine figures come from its fourth routing (engine-route-4,
RTL a3722d5, the frozen RTL), top figures from its first routing (top-route-1,
RTL bddd3e2), which was built on the engine of the first routing (see Status).

| Target | Specification | Measured | Run, RTL |
|---|---|---|---|
| Testbench on the full RTL against the model | every run passes | 11 of 11 runs pass | signoff bench, a3722d5 |
| Engine sustained rate (workload) | at least 86.1 Msym/s | 108.52 Msym/s | signoff bench, a3722d5 |
| RTL line and branch coverage | 90% each | 100% and 100% (1219 lines, 472 branches) | signoff coverage, bddd3e2 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90%, engine 93.3% / 95% | signoff mutants, bddd3e2 (top), engine-route-4 sign-off |
| Engine cells | estimate 24,000, ceiling 48,000 | 38,032 synthesized, 49,784 routed standard cells (34,070 by sign-off's count, buffers and ties aside) | engine-route-4, a3722d5 |
| Top cells (own level) | estimate 12,000, ceiling 24,000 | 22,758 synthesized logic cells (at most 36,000), 34,991 routed (7,163 of them hold buffers) | top-route-1, bddd3e2 |
| Engine outline and utilization | 1.8:1 at 52% | 217.5 x 121.8 um die (1.786:1; core 1.8:1), 53.7% routed | engine-route-4, own floorplan check |
| Top outline and utilization | 54% | 891.5 x 231.4 um, 54.3% routed | top-route-1, own floorplan check |
| Engine setup at SS / hold at FF | met | +41.5 ps / +15.1 ps | engine-route-4 sign-off |
| Top setup at SS / hold at FF | met | -6.4 ps (13 endpoints) / -39.4 ps (8 endpoints); hold at SS -38.1 ps (missed) | top-route-1 sign-off |
| Freeze margins, setup at SS / hold at FF | 50 ps / 10 ps | engine +41.5 / +15.1 ps (setup missed by 8.5 ps), top -6.4 / -39.4 ps (missed) | sign-off runs above |
| Timing with M1 to M4 capacitance +10% | known before the update | engine setup +20.5 ps (-21.0), hold +17.2 ps (+2.1); top clk_core -21.6 ps (-38.7), clk_fe -29.2 ps (-22.8) | cap_margin on engine-route-4 and top-route-1 |
| Flat timing of the chip, setup at SS / hold at FF | met | clk_core -66.4 ps, clk_fe -44.1 ps / clk_fe -45.6 ps (missed) | flat_timing on top-route-1 with the engine it was built on |
| Clock-pin slew at TT | at most 60 ps | engine 100.9 ps on 21 pins beside the register files' write clocks, top 223.8 ps on 7 pins (missed) | sign-off runs above |
| Data slew at SS | at most 320 ps | engine 546 ps on 7 pins, top 472 ps on 67 pins (missed) | sign-off runs above |
| Skew at port registers | within sign-off's bar | engine 34.6 ps clk_core, 48.6 ps clk_fe at SS (bars 55.5, 83.3) | engine-route-4 sign-off |
| Engine against top registers across the boundary | within sign-off's bar (55.5 ps clk_core, 83.3 ps clk_fe) | worst 167.8 ps on clk_core at SS, 73 of 96 interfaces and corners over (missed) | port_skew on top-route-1 |
| Static IR drop, engine / top share | 1.5% / 1.5% | engine 0.68% VDD, 0.69% VSS; top 4.29% VDD, 4.21% VSS (missed) | sign-off runs above |
| Power at TT on the workload | - | engine 60.5 mW; chip 281.1 mW | sign-off runs above |
| Channels between engines | at most 12 um | at most 10.02 um | top-route-1 floorplan check |
| Keep-out 40 x 40 um, northwest | no cells, no M1 to M7 | no cell, no routed net, blocked on M1 to M7 | top-route-1 floorplan check |
| SLVT share of instances | at most 25% | 0% at both levels | check-slvt on engine-route-4 and top-route-1 |
| Scan chains, shift simulation | every chain shifts | engine 2 chains of 4,573 and 305 flops pass; top's 4 chains (11,046, 11,040, 2,235 and 54 stages through the engines) pass on the globally routed top of top-grt-2, not on a routed top | shift_sim on engine-route-4 and top-grt-2 |
| Control outputs after reset, four-state | none unknown | 8,403 checks, none unknown | four_state, a3722d5 |
| DRC and LVS | no class beyond a stock block's | both levels pass (LVS by connectivity, the kit has no deck) | sign-off runs above |

## Status

RTL freeze is declared at commit a3722d5. From there on, an RTL change needs a
reason from a report, a review or a failing test. The last changes before the
freeze came from the runs: the head's tap and lane registers were declared
packed, so that sign-off's rtl check pairs them by name (runs/power-ir.rst),
the distributor decides each dispatch a cycle ahead (runs/top-dispatch.rst),
and the output merge no longer stores the byte bits that the engine holds low.
Line and branch coverage now runs in CI.

The engine is routed at the frozen RTL (engine-route-4, runs/engine-route-4.rst):
0 router violations, GDS, and a complete `signoff run` that ends OPEN with 25
groups passing, setup +41.5 ps at SS and hold +15.1 ps at FF. The top's
routed database (top-route-1) is older: it was routed from bddd3e2, which
differs from the frozen RTL only in how two assignments of the output merge
are written, on the engine of the first routing.

Open:

- Engine clock-pin slew at TT: 100.9 ps on 21 pins of engine-route-4, on
  the leaves to which the flow hung the register files' write clocks. Since
  7380018 each macro clock pin gets a buffer of its own. The sixth routing
  (engine-route-6, runs/engine-route-5.rst) carries it, and the ECO's
  fourth run on it gave 62.7 ps on one landing-bank register at TT
  (engine-eco-4, runs/engine-eco.rst).
- Engine data slew and the ECO stage (`make engine-eco`, runs/engine-eco.rst).
  The stage repairs the routed engine on its routed parasitics, then
  destroys every signal wire and routes the block again from a full global
  route (c36c414; the incremental global route with every net dirty did not
  end in 30 minutes). Its fourth run routed clean at the 6th iteration, but
  its sign-off, stopped after the timing groups, gave setup -47.9 ps at SS
  and 0.62 ns of slew on 47 context-memory pins. All but one of those pins
  sit on buffers that the repair had taken from the barred HB1xp67, since
  the ECO script never applied the flow's don't-use list. 28d7154 applies
  it. The fifth run (engine-eco-5) routed clean at its 12th iteration with
  no barred cell, and its sign-off, not complete at the landing, gave setup
  -19.0 ps at SS on 7 endpoints, hold +8.1 ps at FF, 0.5685 ns of slew
  on 16 context-memory pins at SS and 69.1 ps of clock slew on 2 pins at
  TT, with capacitance, LVS, equiv, power and bench passing. Those nets
  are ones that the repair did not touch: the full reroute lays every net
  out again, so the ECO's repair cannot see the slews and delays that the
  new routing makes. A second repair on the new routing, or a pre-route
  wire-length bound that keeps such nets short, has not been run.
- The engine misses the 50 ps setup freeze margin (by 8.5 ps on
  engine-route-4). Hold at FF was +8.5 ps on engine-eco-4, under the 10 ps
  freeze margin.
- The top is to be rebuilt on the engine's final views. A third build, on
  the sixth engine routing's views with 2 x 2 V7 and 4 x 4 V8 cuts on each
  strap crossing (c36c414), reached global routing with setup +60.2 ps,
  hold +19.8 ps and 0 overflow (top-route-3, runs/top-route-3.rst). The
  fewer cuts took the router's peak memory from 20.0 to 15.4 GB but left
  its first pass's CPU time at 9 h 28 min (9 h 42 min before), so the
  grid's cuts do not make the top route slowly. Its detailed routing (12,738,
  1,778 and 1,293 violations after the first three passes, 249 at 90% of
  the fourth) was stopped unfinished at the landing, after 4 h 10 min on 10
  threads beside the engine's ECO.
- top-route-1 stands as the top's last sign-off. Its misses are in
  signoff/pending: the clock skew across the engine boundary (the engines'
  chains were balanced with placement parasitics and the views' mean tree
  path; each engine's ports were clocked 60 to 140 ps before the top
  registers that face them after routing), which gives the top's hold
  misses, most of the flat timing misses and the port-skew misses; the drop
  of 4.29% against the 1.5% share; the tap staging's clock slew (223.8 ps
  on 7 pins) and data slew (472 ps on 67 pins); and, since that top was
  built on an engine without scan chains, its unconstrained lockup latches,
  the engines' scan outputs read as asynchronous and the rewired scan
  inputs that its equiv and rtl checks see (`tool:` rows). The top's grid
  has changed since (dense M7, wider M8 and M9, bumps lined up with the
  engines, runs/top-grid.rst, whose probes read 1.12% on VDD), and the
  chains are now balanced against the engines' port-register insertion;
  neither has been signed off on a routed top.
- Review case S5 (engine power in the top's drop analysis): the top's
  sign-off takes each engine's power from the engine run that it names, at
  the engine's M6 supply pins (runs/power-ir.rst), and shows the case: 4.29%
  at the top alone on top-route-1.
- `make signoff` has not been run from a clean checkout. The figures above
  come from the stage targets and the sign-off runs that the run records name.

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
