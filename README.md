# Kitalpha-TDFE

Kitalpha-TDFE is the per-survivor trellis decoder and decision-feedback back end
of a 32-channel ATSC 8-VSB demodulator, implemented on ASAP7 at 900 MHz. Four
hardened engine partitions (`tdfe_engine`, eight channels each) stand in a row
under the top level (`tdfe`), which distributes symbols, stages tap updates,
returns error values to the adaptation engine, merges the decoded bytes and
holds the register port. Each engine runs a 256-tap feedback tail over history
decisions, a 24-tap head per trellis state, and twelve interleaved 4-state
decoders per channel with modulo metrics and register-exchange survivors.

![Top level after placement: four engines along the south edge, the keep-out in the northwest corner](runs/pictures/top-place-3.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with their fixes are in [doc/design_review.rst](doc/design_review.rst).
Run records are in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv).

## Targets and measured results

Every figure names its run (a row of `runs/runs.csv` or a `signoff` run) and
the RTL commit. Timing before routing uses placement parasitics, and every
figure that involves the SRAMs rests on their typical-only views (derated 10%),
so those are estimates. A dash means not measured yet.

| Target | Specification | Measured | Run, RTL |
|---|---|---|---|
| Testbench on the full RTL against the model | every run passes | 11 of 11 runs pass | signoff bench, 99521ef |
| Engine sustained rate (workload) | at least 86.1 Msym/s | 108.52 Msym/s | signoff bench, 99521ef |
| RTL line and branch coverage | 90% each | 100% and 100% (1211 lines, 468 branches) | signoff coverage, 99521ef |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90%, engine 93.3% / 95% | signoff mutants, 99521ef |
| Engine instances | estimate 24,000, ceiling 48,000 | 37,968 synthesized, 42,531 after tree and repair | engine-synth-2, engine-cts-3, eb1f675 |
| Top instances (own level) | estimate 12,000, ceiling 24,000 | 25,416 placed | top-place-3, eb1f675 |
| Engine outline | 1.8:1 at 52% | 214.8 x 119.3 um, 51.7% | engine-cts-3, eb1f675 |
| Engine clk_core setup at SS | met (placed within 55 ps) | +108.1 ps placed, +3.8 ps after tree and repair | engine-place-4, engine-cts-3, eb1f675 |
| Engine hold (flow, both corners) | met | +15.0 ps after repair | engine-cts-3, eb1f675 |
| Engine routed, sign-off setup at SS / hold at FF | met | -68.5 ps / -0.5 ps (estimate: SRAM views typical only) | engine-route-1, eb1f675 |
| Top clk_core / clk_fe / clk_reg setup at SS, placed | within 55 / 83 / 500 ps | +105.9 / -8.3 / +4532.5 ps | top-place-3, eb1f675 |
| Top outline and utilization | 54% | 891.5 x 231.4 um, 53.7% | top-place-3, eb1f675 |
| Channels between engines | at most 12 um | at most 10.02 um | top-place-3 floorplan check |
| Keep-out 40 x 40 um, northwest | no cells, no M1 to M7 | empty, blocked on M1 to M7 | top-place-3 floorplan check |
| SLVT share of instances | at most 25% | 0% at both levels | check-slvt, engine-cts-3 and top-place-3, eb1f675 |
| Static IR drop | 1.5% engine + 1.5% top | - | - |
| Freeze margins | 50 ps setup at SS, 10 ps hold at FF | - | - |

## Status

Closed at this commit: the specification, the bit-exact reference model, the
full RTL of both levels, and the self-checking testbench, which passes on the
RTL with 100% line and branch coverage and passes the mutant check at both
levels. Both levels are placed on their designed floorplans at the
specification's clocks, within 5% of each period at the slow corner.

Open:

- Nothing is signed off, and no level has been through a complete
  `signoff run`. The engine is routed with no router violations and streamed
  to GDS (RTL eb1f675). Sign-off's timing and layout groups on it pass
  placement, grid, macros, routing, parasitics, corners, constraints and
  exceptions, and fail setup at SS by 68.5 ps (18 endpoints, history window to
  adder tree), hold at FF by 0.5 ps, clock-pin slew behind clock gates (330 ps
  against 60 at TT) and the slew of the unbuffered `scan_en` net
  (runs/engine-route-signoff.rst). The top is placed but not routed.
- The top was placed with the engine's views from its clock-tree database,
  not yet from a routed engine, and from RTL eb1f675. The early run of that
  placement fails on 28 top flops behind the engine's constant
  `err_data[31:25]`, which commit 052274c removes.
- Scan chains are not in the flow yet, so both levels were placed without
  scan flops and their area is not in the utilization figures. The swap and stitch scripts
  (`flow/common/scan_*.tcl`) ran on copies of both levels, where scan added
  364 um2 to the engine and 360 um2 to the top (runs/scan.rst), and the
  engine's two chains passed the shift simulation. The top's chains have not
  been simulated.
- The top has 25,416 instances against the 12,000 estimate. The lock's
  ceiling of 24,000 bounds the synthesized logic cells at 1.5 times that,
  36,000, which 25,416 instances in all cannot exceed, but the count is
  still twice the estimate.
- The top's drop analysis must carry each engine's power at its supply pins
  (review case S5); no drop analysis has run yet.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off
tool, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

    make ci             # the test command that CI runs (ends with "N passed, N failed")
    make engine-cts     # engine through clock tree and repair
    make top-place      # top placement, after make engine-views
    make signoff        # every level from a clean checkout to GDS, then sign-off

`tests/cases/generate.py` regenerates the bench's vectors from the model.
Build results go to `build/`, which may be a link to a cache folder.
