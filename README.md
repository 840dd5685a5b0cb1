# Shawville-CPE

Shawville-CPE is the PTRS phase-error estimator and derotator slice of an FR2
uplink receiver, built as a hard macro on ASAP7 at 1.0625 GHz. It takes the
MIMO equalizer's four-layer output for one 100 MHz component carrier (792
subcarriers at 120 kHz), estimates the common phase error of every symbol from
its PTRS elements on two PTRS ports, buffers up to five symbols in eight
256x256 SRAMs while their phases are pending, and streams each element east
after derotating it by its port's phase. The downlink precoder's 520-bit
antenna-sample bus crosses the block from south to north through two register
stages. Configuration and status sit behind AXI4-Lite.

![Placed layout: the SRAM field in two rows of four, with the power grid](doc/images/layout.png)

The picture shows the placed design of the CI flow (the routed layout is not
finished). It is drawn by `scripts/layout_image.tcl`.

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its bench against the reference model. The layout has been taken through
placement. Clock trees, routing, GDS and the full sign-off run are open.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 941 ps at SS, 30 ps setup uncertainty, 5% OCV | WNS +13.0 ps, TNS 0 (placed, ideal clocks, estimated wires) | `ci-place-bands` |
| clock `axi_clk` | 1,882 ps, synchronous | WNS +512 ps (placed) | `ci-place-bands` |
| accumulator loop slack | one cycle, no exception | +84.4 ps setup, +92.0 ps hold at SS (placed) | `ci-place-bands` |
| hold at SS and FF | 10 ps uncertainty | -58.3 ps at SS before the clock tree; FF not yet timed | `ci-place-bands` |
| cells | about 50,000 (ceiling 100,000) | 48,698 after synthesis at four lanes, 55,596 placed | `synth-first`, `ci-place-bands` |
| starting utilization | 52% | 52.14% | `ci-place-bands` |
| aspect (height over width) | 1.0 to 1.25 | 1.0002 (core 243.216 x 243.270 um) | `ci-place-bands` |
| SLVT share | at most 32% of cells | 0% | `ci-place-bands` |
| symbol throughput | at most 1,584 cycles a symbol | 792 cycles | bench `workload` |
| PTRS latency | at most 52 cycles | 32 cycles | bench `workload` |
| through bus | exactly 2 cycles, unchanged | 2 cycles on every word of every run | bench, all runs |
| scan | 16 chains, chain 15 on `axi_clk`, within 5% | 15 chains of 829 to 830, one of 448 on `axi_clk` | `ci-place-bands` |
| port-register skew | within 30 ps of the mean | not measured (no clock tree yet) | |
| clock-pin slew | under 60 ps at SS | not measured (no clock tree yet) | |
| IR drop | at most 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

The figures come from commit `f411983` and the runs named, which are listed in
`runs/runs.csv` with their records in `runs/`. The bench figures come from the
sign-off command's bench check on the same RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, units, floorplan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench, simulation models, generated bench cases and their generator |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are
listed in `tools/README.rst`.

## Commands

The test command, which CI runs with the rest of `.ci/run`:

    make test

It runs the model's self-checks and
`signoff run signoff/shawville_cpe.toml --only lock,design,bench,coverage,mutants`.
`make ci` adds the planted faults of the own checks, the flow through global
placement with its early sign-off and equivalence check, and the floorplan
check. `make signoff` runs the whole sign-off command.
