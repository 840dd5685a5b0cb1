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

<img src="doc/layout.png" width="520" alt="Layout of record: eight SRAMs in two rows of four, the strips and channels, and both through-bus stages in their bands along the south and north edges">

The picture shows the layout of record (run `closure`) without its wires,
drawn by `make picture`. `doc/floorplan.rst` also shows its placement by unit,
and `runs/global-route.rst` its congestion map.

## Release 1.0

This commit of main is release 1.0. Its layout and figures come from commit
`886912c`, run `closure`. `make signoff SIGNOFF_FLAGS=--release`, run once
from a clean checkout of that commit with `build/` empty, rebuilt synthesis,
floorplan, placement, clock trees, routing, the ECO stage and GDS from the
committed files, and gave **SIGNOFF PASS** under the release bars (29 checks
passed, 5 not applicable), with all eight of the project's own checks passing.
It took 44 minutes on this machine. The record check held the run to the
figures in `runs/signoff.csv`. `signoff run signoff/shawville_cpe.toml
--release` was run once more on the same layout with `signoff/pending`
holding only the project's own row `views`, and again gave SIGNOFF PASS. At
commit `3cd292e` the stages from the clock trees on were rebuilt in the
working checkout and gave the same DEF, netlist and SPEF byte for byte, and
`signoff run --release` with `signoff/pending` as committed here passed
again (29 passed, 5 not applicable). The record of the closure is
`runs/closure.rst`.
The RTL is frozen at commit `abb0b5f`, with the outline given below.

| target | specification | measured | source |
|---|---|---|---|
| setup | 941 ps at SS, 30 ps uncertainty, 5% OCV | +27.8 ps (func, SS) | sign-off |
| hold | 10 ps uncertainty, at SS and FF | +39.2 ps at SS, +12.7 ps at FF, both modes | sign-off |
| output hold | at SS and FF | +23.5 ps at FF (`s_axi_rdata[9]`) | sign-off |
| accumulator loop, on its own, no path exception | one cycle | setup +44.3 ps at SS, +448.3 ps at FF; hold +41.8 ps at SS, +14.2 ps at FF | `acc_loop_slack` |
| port-register skew | within 30 ps of the mean | 17.8 ps at SS, 13.0 ps at FF (`clk`) | `port_skew` |
| clock-pin slew | under 60 ps at SS | 55.5 ps, worst of 15,399 tree pins | `clock_slew` |
| SRAM clock lead (DR-10) | at least 45 ps at FF | 50.5 ps at FF, 88.0 ps at SS | flow's final timing |
| IR drop | at most 3% per rail | 1.10% VDD, 1.09% VSS | sign-off |
| DRC, LVS, routing | clean | pass, no marker beyond the stock rules in 368 of 625 windows over fourteen draws (`runs/closure.rst`); LVS pass; 0 router violations | sign-off |
| through bus | exactly 2 cycles, unchanged, no logic | every word of every bench run left exactly 2 cycles after it entered, unchanged; buffers only on 520 of 520 bits | bench, `through_bus` |
| symbol throughput | at most 1,584 cycles a symbol | 792 cycles | bench `workload` |
| PTRS latency | at most 52 cycles | 32 cycles | bench `workload` |
| cells | about 50,000 (ceiling 100,000) | 48,835 synthesized, 63,188 placed | sign-off |
| starting utilization | 52% | 52.14% | `floorplan` |
| outline, aspect | die area of 60,222 to 60,223 um2; aspect 1.0 to 1.25 | 245.376 x 245.430 um, 1.0002 | sign-off, `floorplan` |
| SLVT share | at most 32% of cells | 0% | `slvt_share` |
| scan | 16 chains, chain 15 on `axi_clk`, within 5% | 15 chains of 829 to 830, one of 448 on `axi_clk`; flush passes | `floorplan`, `scan_flush` |
| four-state | no control output unknown after reset | 12 controls known for 389 cycles | `fourstate` |
| power | no limit | 86.3 mW on the workload | sign-off |

Every figure comes from the clean run at `886912c`: sign-off's report, the own
checks that `make signoff` ran after it (named by their key), the bench of the
sign-off run, and the flow's final timing of the same layout
(`flow/report_final.tcl`). The DRC windows read also count the draws with
other seeds on that layout, and the view probe's figures come from
`make probe-views` on it (`runs/closure.rst`).

What is closed: sign-off with the release bars, the eight own checks, hold of
at least 10 ps at FF in both modes, the DRC classes beyond the stock rules
that an earlier layout broke (`runs/closure.rst`), stages redone by content,
and the hand-off views built by `make handoff`.

What is open:

- The hand-off view check (`make check-views`) fails on one arc of 5,828. The
  SS timing view asks a falling `dr_ready` to hold 5.5 ps longer than the
  block needs, against the check's 5 ps. It stands in `signoff/pending` as the
  project's own row `views`. `make probe-views` puts the whole gap on one
  cell arc of the path (AO32x1, `B1` to `Y` falling), which the view writer
  times at about 28.4 ps against the timer's 34.2 ps.
- Global routing leaves 7 gcell edges one track over their adjusted capacity,
  each with free tracks, which detailed routing clears. A trial with fewer M6
  tracks held back cleared the count but worsened the router's estimate of
  what detailed routing can fill, so the setting stayed (`runs/global-route.rst`).
- Whether an input at the ports can write the phase unit's result queue is
  not proven. The formal job (`make prove`) was undecided (`doc/verification.rst`).
- The timing views and every path through an SRAM are estimates, since the
  SRAM has a typical view only.
- Sign-off's DRC read 368 of the die's 625 windows over fourteen draws. The
  flow's deck over the whole GDS in tiles found only stock rules, but it cannot
  see the SRAMs, whose GDS cell is empty.
- Input ports now take the most hold buffers (2,860 of 6,308).

The runs are listed in `runs/runs.csv`, each with its record in `runs/`. The
release note, with the hand-off views and the known limits, is
`doc/release.rst`, and the top owner's notes are `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, units, floorplan, design review, verification, integration notes, release note, pictures |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench, simulation models, generated bench cases and their generator, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout |
| `flow/` | OpenROAD-flow-scripts settings and hooks, the ECO stage, reports and pictures |
| `formal/` | the formal job on the phase unit's result queue |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD and KLayout for the pictures, Yosys with SBY
for the formal job, Verilator and Python 3. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`.

## Commands

The test command, which CI runs with the rest of `.ci/run`:

    make test

It runs the model's self-checks and
`signoff run signoff/shawville_cpe.toml --only lock,design,bench,coverage,mutants`.
`make ci` adds the planted faults of the own checks, the flow through global
placement with its early sign-off and equivalence check, and the floorplan
check.

    make signoff
    make handoff
    make check-views

`make signoff` rebuilds the layout up to the ECO stage, redoing only the
stages whose inputs changed in content, runs the whole sign-off command and
then the own checks, and fails if either fails. `SIGNOFF_FLAGS=--release`
applies the release bars, and `SIGNOFF_FLAGS=--record` writes the run's figures
to `runs/signoff.csv`. `make handoff` then builds the GDS, LEF, timing views at
SS and FF, netlist, SPEF, the SDC of each mode and the scan chain order under
`build/handoff/`, and `make check-views` holds them to the layout they came
from (`make check-views-faults` shows it failing on damaged views, and
`make probe-views` looks into the one arc that it finds apart).
`make picture picture-placement picture-congestion` draw the pictures in
`doc/`, `make integration-figures` measures the integration notes' figures,
and `make prove` and `make prove-fault` run the formal job.
