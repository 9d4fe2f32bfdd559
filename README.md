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

- Engine clock-pin slew at TT: 100.9 ps on 21 pins of engine-route-4. The
  flow hangs each macro's clock pin on the nearest leaf of the register tree
  after the tree is built, and the symbol buffer's two register files (25 fF
  each at wclk) landed on one BUFx8 leaf with 9 registers. The landing banks'
  gated leaves, the cause in the earlier routings, pass since the tree step
  gives registers over 20 um from their tree buffer a buffer of their own.
  Since 7380018 each macro clock pin gets a buffer of its own too, and the
  tree step and global routing were run with it (setup +60.0 ps, hold
  +30.1 ps, 0 overflow). Its fifth routing reached 2 violations at the 8th
  iteration and then spun on them for 2 h 30 min until it was stopped
  (runs/engine-route-5.rst). Detailed routing now stops at its 15th
  iteration. The sixth routing stopped there with the same 2 violations
  (M3 spacings of a clock net's double-spacing rule to a VDD via pad), and
  its final stage, run again after a name fix for the SPEF reader, wrote
  the GDS; it has no sign-off and no timing figure yet.
- Engine data slew at SS: 546 ps on 7 pins of engine-route-4, on one
  86 um net from a BUFx2 that detailed routing laid as an M2/M3 staircase
  (40.9 fF of wire; 146 ps on the placement estimate that the last repair
  before routing saw). The ECO stage (`make engine-eco`) repairs such nets
  on the routed parasitics. Its two runs so far stopped in detailed routing
  with DRT-1231 (a pin without access point) on an untouched register, after
  the router had worked through the whole block anyway. The stage now
  destroys every signal wire after its repair and routes the block again
  from fresh guides, as the routing stage does, and leaves the routing
  alone when the repair changes no cell (dcd3af0); it has not been run since.
  `make engine-views`, `make signoff` and the sign-off files name the ECO's
  database, so the engine's sign-off figures above come from a run on the
  routed database before the ECO (`-D variant=base`), with views written
  from it by the views recipe's commands.
- The engine misses the 50 ps setup freeze margin by 8.5 ps.
- The top is to be rebuilt on the engine's final views. A build of it on the
  engine's tree-stage views reached global routing with 0 overflow
  (runs/top-grt-2.rst). It showed that levelling the engine clock chains
  again in an incremental global route stops the stock repair (EST-0104), so
  the chains now stay as the tree step levels them, and that scan_in[2]
  missed setup by 152 ps in function mode, where the scan ports are now
  timed for hold only. A second build, on the fourth routed engine's views,
  reached global routing with setup +30.0 ps, hold +15.3 ps and 0 overflow
  (runs/top-route-2.rst). The detailed routing of both was stopped
  unfinished: the top's router works through about 26 million power-grid
  cuts (V1, and V6 to V8 under the dense M7 straps), and its first pass
  took 1 h 35 min on 8 threads.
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
