# Kitalpha-TDFE

Kitalpha-TDFE is the per-survivor trellis decoder and decision-feedback back
end of a 32-channel ATSC 8-VSB demodulator, implemented on ASAP7 at 900 MHz.
Four hardened engine partitions (`tdfe_engine`, eight channels each) sit in a
row under the top level (`tdfe`), which distributes symbols, stages tap
updates, returns error values to the adaptation engine, merges the decoded
bytes and holds the register port.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and measured results

Every figure names the run that produced it. A dash means not measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1111 ps | - | - |
| clk_fe / clk_reg / scan shift | 1666 ps / 10 ns / 10 ns | - | - |
| Engine sustained rate (workload) | at least 86.1 Msym/s | - | - |
| Engine instances | about 24,000 (ceiling 48,000) | - | - |
| Top instances (own level) | about 12,000 (ceiling 24,000) | - | - |
| Engine outline and utilization | 1.8:1, 52% | - | - |
| Top utilization | 54% | - | - |
| Channels between engines | at most 12 um | - | - |
| Keep-out 40 x 40 um, northwest | no cells, no M1 to M7 | - | - |
| SLVT share of instances | at most 25% | - | - |
| Static IR drop | 1.5% engine + 1.5% top | - | - |

## Status

Open: nothing is signed off yet. The RTL, reference model and testbench are
being brought up, and the flow runs through placement.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator and Python 3 with NumPy.

    make ci        # the test command that CI runs
    make signoff   # every level from a clean checkout to GDS, then sign-off

Build results go to `build/`, which may be a link to a cache folder.
