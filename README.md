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

![Routed layout: the SRAM field in two rows of four, with the through bus crossing it](doc/layout.png)

The picture shows the routed layout of record (run `core-via-rows`), drawn by
`make picture` (`flow/layout_image.tcl`).

## Status

The sign-off command gives **SIGNOFF PASS** on the routed layout of record
(run `core-via-rows`, record `runs/signoff-final.rst`): 29 checks passed and 5
were not applicable. All eight of the project's own checks pass on the same
layout. Both runs read the layout that the flow had built step by step. `make
signoff` has not yet been run from a clean checkout in one go, and the
design counts as signed off only once that run passes too. One flow script
changed after the layout was built (the scan stitch now connects the supplies
of its port buffers, which later stages did before). A rebuild therefore
redoes placement, and that rebuild has not been run. No item stands in
`signoff/pending`. The RTL is frozen at commit `abb0b5f`, with the outline
given below and in the specification (RTL freeze and outline).

| target | specification | measured | run |
|---|---|---|---|
| setup, `clk` | 941 ps at SS, 30 ps uncertainty, 5% OCV | +29.6 ps (func, SS) | `core-via-rows` |
| setup, `axi_clk` | 1,882 ps, synchronous with `clk` | +436.7 ps (func, SS) | `core-via-rows` |
| hold | 10 ps uncertainty, at SS and FF | +26.3 ps at SS, +5.6 ps at FF | `core-via-rows` |
| accumulator loop | one cycle, no exception | +59.7 ps setup at SS, +14.8 ps hold at FF | `core-via-rows`, `acc_loop_slack` |
| port-register skew | within 30 ps of the mean | 17.1 ps at SS, 12.3 ps at FF | `core-via-rows`, `port_skew` |
| clock-pin slew | under 60 ps at SS | 56.5 ps at every tree pin, SS | `core-via-rows`, `clock_slew` |
| SRAM clock lead (DR-10) | at least 45 ps at FF | 51.5 ps at FF, 88.7 ps at SS | `core-via-rows` |
| IR drop | at most 3% per rail | 1.10% VDD, 1.11% VSS (typical, SRAMs at 5 mW) | `core-via-rows` |
| DRC, LVS, routing | clean | pass (45,823 markers in rules that stock blocks break, 125 of 625 windows read); LVS pass; 0 router violations | `core-via-rows` |
| cells | about 50,000 (ceiling 100,000) | 48,698 synthesized, 66,434 final | `synth-first`, `core-via-rows` |
| starting utilization | 52% | 52.14% | `ci-place` |
| outline, aspect | 1.0 to 1.25 | die 245.376 x 245.430 um, 1.0002 | `ci-place` |
| SLVT share | at most 32% of cells | 0% | `core-via-rows`, `slvt_share` |
| symbol throughput | at most 1,584 cycles a symbol | 792 cycles | bench `workload` |
| PTRS latency | at most 52 cycles | 32 cycles (17 samples) | bench `workload` |
| through bus | exactly 2 cycles, unchanged, no logic | 2 cycles on every word; buffers only on 520 of 520 bits | bench, `through_bus` |
| scan | 16 chains, chain 15 on `axi_clk`, within 5% | 15 of 829 to 830, one of 448 on `axi_clk`; flush passes | `ci-place`, `scan_flush` |
| power | no limit | 86.2 mW | `core-via-rows` |

Global routing of the layout of record left an overflow of 4 tracks on 4 gcell
edges, which detailed routing cleared, and hold at FF keeps only 5.6 ps. Both
are recorded in `runs/`. The timing views are estimates, since the SRAM has a
typical view only.

The figures come from commit `77f8a16` (layout of record) and the runs named,
which are listed in `runs/runs.csv` with their records in `runs/`. The sign-off
figures are recorded in `runs/signoff.csv`.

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
check. `make signoff` rebuilds the layout up to the ECO stage, runs the whole
sign-off command and then the own checks, and fails if either fails.
`make handoff` collects the GDS, LEF, Liberty at SS and FF, netlist, SPEF and
SDC under `build/handoff/`.
