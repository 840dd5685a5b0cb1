# Shawville-CPE

Shawville-CPE is the PTRS phase-error estimator and derotator slice of an FR2
uplink receiver, built as a hard macro on ASAP7 at 1.0625 GHz, with two more
parts: the 1.2 GHz grade, which takes the same slot at the top, and the tall
derivative, which takes a slot 1.25 times as tall as it is wide. It takes the
MIMO equalizer's four-layer output for one 100 MHz component carrier (792
subcarriers at 120 kHz), estimates the common phase error of every symbol from
its PTRS elements on two PTRS ports, buffers up to five symbols in eight
256x256 SRAMs while their phases are pending, and streams each element east
after derotating it by its port's phase. The downlink precoder's 520-bit
antenna-sample bus crosses the block from south to north through two register
stages. Configuration and status sit behind AXI4-Lite.

<img src="doc/layout.png" width="520" alt="Layout of record: eight SRAMs in two rows of four, the strips and channels, and both through-bus stages in their bands along the south and north edges">

The picture shows release 1.0's layout of record (run `closure`) without its
wires, drawn by `make picture`; release 1.1 changes it only in the west strip
(`doc/eco1.png`), and release 1.2 adds eight clock gates in the mid-channel
and reroutes 33 nets (`doc/eco2.png`). `doc/floorplan.rst` also shows its
placement by unit, and `runs/global-route.rst` its congestion map.

## Three parts: release 1.2, the 1.2 GHz grade and the tall derivative

This commit of main is release 1.4. It holds three parts of the block with the
same function, ports, registers and modes:

- release 1.2, the part of record, at 1.0625 GHz (`clk` at 941 ps), in a
  square slot of 245.376 x 245.430 um, described in its own section below;
- the 1.2 GHz grade (`clk` at 833 ps, `axi_clk` at 1,666 ps), a new
  implementation of release 1.2's function in the same slot, laid out anew on
  release 1.0's floorplan (`signoff/shawville_cpe_g1200.toml`, named
  `shawville_cpe_g1200`);
- the tall derivative (`clk` at 941 ps, `axi_clk` at 1,882 ps), release 1.2's
  function in a slot of 219.726 x 274.050 um, 1.25 times as tall as it is wide
  and of the same area, on a floorplan of its own, with spare cells for a later
  metal-only fix (`signoff/shawville_cpe_tall.toml`, named
  `shawville_cpe_tall`).

| part | clocks | slot | signed off | by |
|---|---|---|---|---|
| release 1.2 | 941 and 1,882 ps | 245.376 x 245.430 um | SIGNOFF PASS under the release bars, 30 passed | `make signoff-eco2`, clean checkout of `41028af`, again of `ef9c043` and `9fec5e5` |
| 1.2 GHz grade | 833 and 1,666 ps | the same | SIGNOFF PASS under the release bars, 30 passed | `make signoff-g1200`, clean checkout of `a7fa77d`, again of `9fec5e5` |
| tall derivative | 941 and 1,882 ps | 219.726 x 274.050 um | SIGNOFF PASS under the release bars, 30 passed | `make signoff-tall`, clean checkout of `9fec5e5`, again of `1d9447d` and `6050a54` |

### The tall derivative

The derivative needed no RTL change of its own: it is release 1.2's patched
RTL (the released `rtl/`, then release 1.1's and release 1.2's patches),
synthesized anew for 941 ps with release 1.0's script and constraints. The
SRAM field of release 1.0 stands 14.6 um from the core's west edge and 20 um
above its south edge, so the west strip is 14.6 um wide, the east strip
30.0 um, the south strip 20.0 um and the north strip 73.9 um. Pins keep their
sides and order, with each north pin straight above its south pin. The clock
trees, SRAM clock gates and Vt stage follow release 1.3, and the layout's
constraints are release 1.0's, so `scan_en` keeps its 380 ps budget on `clk`
as release 1.2 promises the top. 74 spare groups of 14 LVT cells (two NAND2,
two NOR2, two inverters, two buffers, an AOI21, an OAI21, an XOR2 and two scan
flip-flops, their inputs on a tie cell) stand in every strip and channel, so
that every logic cell has a group within 20 um. Their flip-flops are clocked
by `clk` and sit in the scan chains. The record of the derivative is
`runs/tall.rst`, its release note with what the top changes is in
`doc/release.rst`, its floorplan and spare map are in `doc/floorplan.rst`, and
its integration notes are in `doc/integration.rst`.

<img src="doc/tall.png" width="400" alt="The tall derivative's layout: release 1.0's SRAM field near the south-west corner of a taller die, the narrow west strip, the east strip, the deep north strip and both through-bus stages in their bands">

The derivative's layout and figures come from commit `9fec5e5`, whose DEF
has SHA-256 `5f5608bdf01d...`. `make signoff-tall SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`, run once from a clean checkout of `9fec5e5` with `build/`
empty, rebuilt releases 1.0, 1.1 and 1.2 to DEFs with the SHA-256 of the
signed-off ones (`7e4369e2...`, `85658ceff728...` and `ffb5674db2ee...`),
built the derivative's synthesis, floorplan, placement with its spare groups,
clock trees, routing, the ECO stage's two rounds and GDS, which gave the DEF
of the recorded run byte for byte, and gave **SIGNOFF PASS** for
`shawville_cpe_tall` under the release bars (30 checks passed, 4 not
applicable, the record check holding the run to the recorded row), with all
nine of the project's own checks passing on the derivative's layout, in 43
minutes. In the same checkout, `make signoff-g1200 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6` then gave SIGNOFF PASS for the grade again (30 passed, 4 not
applicable), with its nine own checks passing, the scan capture among them,
in 61 minutes; `make released-layout-g1200` found the grade's DEF rebuilt
with its signed-off SHA-256 (`9910f024de2d...`); `make signoff-eco2
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`, run beside it, gave SIGNOFF PASS for
release 1.2 again (30 passed, 4 not applicable), with its own checks passing,
in 70 minutes; and `make handoff-tall`, `make check-views-tall`, `make
handoff-eco2`, `make compare-lef-tall` and `make equivalence-tall` passed as
written here. The commits after `9fec5e5` change documents, the tools notes,
the DRC window report, CI's step summary, the formal check on a broken result
queue (which now takes a failure of any of the queue's three properties, see
`doc/verification.rst`), the Vt stage's stop on `scan_en` paths, now a
setting that the derivative turns off (its DEF and the grade's rebuilt from
placement byte for byte after it), the fallback floorplan's trial and the
region counts, the shift-path trace, the
`scan_en` report, a trial in a flow variant of its own, a switch in the
derivative's placement script that only the trial sets, and the scan capture,
which `make checks-tall` now runs. A clean checkout of `1d9447d`, which holds
all of these but the later changes to the DRC window and `scan_en` reports,
gave SIGNOFF PASS again with `make signoff-tall
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6` (30 passed, 4 not applicable, the
record check 18 of 18), the derivative's DEF byte for byte as recorded and
all ten own checks passing, in 52 minutes. A clean checkout of `6050a54`,
which holds all of them, did the same (SIGNOFF PASS, 30 passed, 4 not
applicable, record 18 of 18, the DEF byte for byte, ten own checks passing,
58 minutes); in the same checkout `make released-layout-g1200` then rebuilt
the grade's DEF with its signed-off SHA-256 (`9910f024de2d...`) and `make
tall-trial-east` gave the trial's figures and pictures as recorded.

| target | specification | derivative | release 1.2 | source |
|---|---|---|---|---|
| setup | 941 ps at SS, 30 ps uncertainty, 5% OCV | +37.7 ps (func, SS) | +31.1 ps | sign-off |
| hold | 10 ps uncertainty, at SS and FF; at least +10 ps at FF for the top | +30.7 ps at SS, +11.7 ps at FF, both modes | +25.6, +12.7 ps | sign-off |
| accumulator loop, on its own, no path exception | one cycle | setup +67.3 ps at SS, hold +14.9 ps at FF | +44.3, +14.2 ps | `acc_loop_slack` |
| port paths | the specification's budgets | worst `dr_ready` +72.2 ps, `thru_in_` +141.3 ps, `eq_` +136.8 ps at SS | +64.7, +117.2, +119.7 ps | `make final-timing-tall` |
| `scan_en` on `clk` | 380 ps budget, release 1.2's contract (ER-17) | setup +101.3 ps at SS, +50.6 ps to the SRAM clock gates; hold +39.3 ps at SS, +18.7 ps at FF | +71.8, +51.9, +32.3 ps (release 1.0's run `closure`, which releases 1.1 and 1.2 keep) | `make scan-en-timing-tall` |
| SRAM clock lead (DR-10) | at least 45 ps at FF over each SRAM's own launching flip-flops | 61.2 ps or more; 63.8 to 73.6 ps at FF, 98.3 to 120.7 ps at SS | 45.7 ps or more | `make final-timing-tall` |
| read-register hold (ER-9) | at least +15 ps at SS and FF | +33.0 ps at SS, +85.7 ps at FF | +25.6 ps at SS | `make final-timing-tall` |
| SRAM inputs | no hold buffer on the 2,128 inputs | none, traced through buffers and inverters; hold +29.1 ps at FF | +34.5 ps | `make hold-buffers-tall`, `make final-timing-tall` |
| port-register skew | within 30 ps of the mean | 13.8 ps at SS, 9.4 ps at FF (`clk`); 3.4 and 2.2 ps (`axi_clk`) | 18.3 ps at SS, 13.8 ps at FF | `port_skew` |
| clock-pin slew | under 60 ps at SS | 44.3 ps, worst of 15,691 pins of both trees | 55.6 ps | `clock_slew` |
| SLVT share | at most 32% of cells | 0.16% of 67,826 | 0% | `slvt_share` |
| starting utilization | 52% within one point, spares included | 52.41% (52.16% without the spares) | 52.14% | `floorplan` |
| outline, aspect | die area of 60,215 to 60,217 um2; aspect 1.0 to 1.25 | 219.726 x 274.050 um (60,215.9 um2), 1.2497 | 245.376 x 245.430 um | sign-off, `floorplan` |
| ports, pin order | release 1.2's | the same; the LEF differs in outline and pin positions only, with SLVT implant obstructions | | sign-off `frozen`, `make compare-lef-tall` |
| spares | a group within about 20 um of every logic region | 74 groups, 1,036 cells, 143.5 um2; farthest logic cell 19.58 um from its group | none | `spares` |
| IR drop | at most 3% per rail | 1.13% VSS, 1.09% VDD | 1.11% VSS, 1.07% VDD | sign-off |
| DRC, LVS, routing | clean | pass, stock-rule markers only in the 313 of 616 windows read over the sign-off's nine draws, 332 with two more draws after it; LVS pass; 0 router violations | pass | sign-off, `make drc-windows-tall` |
| through bus | exactly 2 cycles, no logic | buffers only on 520 of 520 bits; every word of every bench run on the final netlist left 2 cycles later, unchanged | same | `through_bus` |
| scan | 16 chains within 5%, spares in | 15 chains of 840 to 841 on `clk`, one of 448 on `axi_clk`; all 148 spare flip-flops on chains; flush passes; capture at the shift period passes, 1,192 foretold bits, 148 of them the spare flip-flops' (run after the sign-off) | 829 to 846 | `floorplan`, `scan_flush`, `scan_capture` |
| symbol throughput, PTRS latency | at most 1,584 and 52 cycles | 792 and 32 cycles | same | bench `workload` |
| power | at most 70 mW on the workload (release 1.2's goal) | 67.62 mW | 65.39 mW | sign-off |
| mean supply current | no limit | 96.6 mA | 93.4 mA | `make integration-figures-tall` |
| cells | about 50,000 (ceiling 100,000) | 48,831 synthesized, 67,826 placed | 48,831, 63,370 | sign-off |
| bench, coverage, mutants | on the RTL that the derivative synthesizes | pass; 99.32% of lines, 99.15% of branches; 29 of 30 and 18 of 20 mutants | same | sign-off |
| equivalence | routed netlist equal to the RTL it synthesizes | EQUIVALENT | EQUIVALENT | `make equivalence-tall` |
| hand-off views | built and held to the layout | pass, every arc within 0.83 ps at SS and 0.42 ps at FF | one arc 5.52 ps apart | `make handoff-tall check-views-tall` |

The derivative's figures come from the sign-off run with `--record` on its
layout, from its own checks (`make checks-tall`) and from the flow's final
timing and integration figures on that layout. The release 1.2 column
repeats its section below, or comes from the same reports on release 1.2's
layout.

What is closed for the derivative: the floorplan, judged at placement by the
picture by unit, the placed timing by class and the global route's
congestion map, and held against the plan's fallback with the field moved
east, which a trial took through the global route after the sign-off (better
placed setup, +37.4 ps against +26.7 ps at SS, but 35 gcell edges over
capacity against 4, so it was not adopted; `runs/tall.rst`, Trial: the field
moved east); the spare groups; the cause of release 1.3's surplus hold
buffers and its fix in the stage that inserted them; the clock trees with the
SRAM clock gates, every SRAM input free of hold buffers; sign-off from a
clean checkout; every own check on its layout; the equivalence of its routed
netlist; its hand-off views built and checked; its LEF against release 1.2's;
and releases 1.0 to 1.3 rebuilt to their signed-off DEFs.

What is open for the derivative, besides release 1.2's open items, which hold
for it too:

- Global routing leaves 4 gcell edges one track over their adjusted capacity,
  on M6 over the SRAMs' read data, which detailed routing clears.
- Sign-off's DRC reads 124 of the die's 616 windows in each draw; the nine
  draws of the sign-off read 313 of them and two more draws after it 332.
  284 were read by no draw: 109 wholly over an SRAM, 70 partly, and 105 in
  the strips and channels.
- The farthest logic cell is 19.58 um from a spare group, within the 20 um of
  the spare check by 0.42 um. It is an input buffer by the west pins in the
  north strip, and more cells there could take it over the limit.
- `scan_en` keeps +18.7 ps of hold at FF under the layout's constraints,
  against release 1.0's +32.3 ps, and +16.1 ps when the constraints are read
  before the parasitics, as the integration figures read them, since the
  budgets' reference register is then another one; the top should take the
  lower. Sign-off's modes hold `scan_en` still, so only the flow's timer reads
  these paths; the ECO stage needed a second round for them
  (`runs/tall.rst`).
- The setup-only repair at global route still pads 244 ends for hold (196
  buffers), against 2,694 in release 1.3, and the ECO stage adds 986 and 93
  more on the extracted layout in its two rounds. Shift paths take 4,442 hold
  buffers, against 1,514 in release 1.0, because the derivative's scan
  flip-flops are all LVT: release 1.0's placement repair, which had no
  dont-use list, turned 11,232 of them to RVT, whose clock to output is 6 to
  8 ps longer at FF. A trial that lets the derivative's placement repair do
  the same (`make tall-trial-flop-vt`) left 1,068 buffers on shift paths and
  5,896 in all, against 10,080, but +10.5 ps of setup at SS by the flow's
  timer against +24.3 ps; it was not signed off, and the layout of record is
  unchanged (`runs/tall.rst`, Shift paths).
- Two floorplans were tried. The fallback was judged at the global route
  only and not routed in detail, and no other field position was tried.
- Releases 1.0 to 1.3 have no spare cells, so a metal-only fix is possible on
  the derivative alone.

### The 1.2 GHz grade

The grade needed no RTL change of its own: it is release 1.2's patched RTL,
synthesized for 833 ps. The trial at 833 ps met setup at placement in LVT and
RVT cells, so the Vt stage put SLVT only where the global route's estimate was
under 20 ps (253 cells, 0.35%). Its layout's constraints time `scan_en` at the
shift period, and its ECO stage takes the tree stage's surplus hold buffers off
the through-bus inputs. The record of the grade is `runs/g1200.rst`, its
release note with what the top changes is in `doc/release.rst`, and its
integration figures are in `doc/integration.rst`.

<img src="doc/g1200.png" width="420" alt="The grade's layout: the same eight SRAMs, strips and channels as release 1.0, placed anew, with both through-bus stages in their bands">

The grade's layout and figures come from commit `ef9c043`, and its sign-off
from commit `a7fa77d`, which changed only the make rule of that sign-off and
documents. `make signoff-g1200 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`, run
once from a clean checkout of `a7fa77d` with `build/` empty, rebuilt releases
1.0, 1.1 and 1.2 to DEFs with the SHA-256 of the signed-off ones
(`7e4369e2...`, `85658ceff728...` and `ffb5674db2ee...`), built the grade's
synthesis, floorplan, placement, clock trees, routing, ECO stage and GDS,
which gave the DEF of the recorded run byte for byte (`9910f024de2d...`), and
gave **SIGNOFF PASS** for `shawville_cpe_g1200` under the release bars (30
checks passed, 4 not applicable, the record check holding the run to the
recorded row), with all eight of the project's own checks passing on the
grade's layout, in 40 minutes. A first clean run, of `ef9c043`, failed only
the frozen check, whose start, release 1.2's DEF, that commit's sign-off rule
did not build (`runs/g1200.rst`). In a clean checkout of `ef9c043`, `make
signoff-eco2 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4` rebuilt releases 1.0 to
1.2 to their signed-off DEFs and gave SIGNOFF PASS for release 1.2 again (30
passed, 4 not applicable), with its own checks passing, in 59 minutes; the
commits after it change only the grade's make rules, a picture script and
documents. In the same checkout `make signoff-eco1 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4` and `make signoff SIGNOFF_FLAGS=--release` then gave SIGNOFF
PASS for release 1.1 (30 passed, 4 not applicable) and release 1.0 (29
passed, 5 not applicable) again, each with its own checks passing, in 49 and
48 minutes. In the clean checkout of `a7fa77d`, the README's commands `make
handoff-g1200`, `make check-views-g1200`, `make handoff-eco2`, `make
compare-lef-g1200` and `make equivalence-g1200` then passed as written.

| target | specification | grade (833 ps) | release 1.2 (941 ps) | source |
|---|---|---|---|---|
| setup | the period at SS, 30 ps uncertainty, 5% OCV | +20.4 ps (func, SS) | +31.1 ps | sign-off |
| hold | 10 ps uncertainty, at SS and FF; at least +10 ps at FF for the top | +35.9 ps at SS, +12.4 ps at FF, both modes | +25.6, +12.7 ps | sign-off |
| accumulator loop, on its own, no path exception | one cycle | setup +53.9 ps at SS, hold +15.2 ps at FF | +44.3, +14.2 ps | `acc_loop_slack` |
| port paths | the locked budgets in ps | worst `thru_in_` +36.1 ps, `dr_ready` +29.4 ps, `eq_` +59.3 ps at SS | +117.2, +64.7, +119.7 ps | `make final-timing-g1200` |
| SRAM clock lead (DR-10) | at least 45 ps at FF over each SRAM's own launching flip-flops | 56.3 ps or more; 57.9 to 74.0 ps at FF, 95.0 to 117.8 ps at SS | 45.7 ps or more | `make final-timing-g1200` |
| read-register hold (ER-9) | at least +15 ps at SS and FF | +41.9 ps at SS, +95.5 ps at FF | +25.6 ps at SS | `make final-timing-g1200` |
| SRAM inputs | no hold buffer on the 2,128 inputs | none in series, but 12 behind a hold buffer ahead of an inverter; hold +21.3 ps at FF | +34.5 ps | `make final-timing-g1200`, `make hold-buffers-tall` |
| port-register skew | within 30 ps of the mean | 20.0 ps at SS, 10.7 ps at FF (`clk`); 2.3 and 3.0 ps (`axi_clk`) | 18.3 ps at SS, 13.8 ps at FF | `port_skew` |
| clock-pin slew | under 60 ps at SS on both trees | 51.4 ps, worst of 15,453 pins of both trees | 55.6 ps | `clock_slew` |
| SLVT share | at most 32% of cells | 0.35% (253 of 71,543) | 0% | `slvt_share` |
| starting utilization | 52% within one point in the fixed core | 52.48% (8,704.5 um2 of cells) | 52.14% | `floorplan` |
| outline, pins | release 1.2's | the same; the LEF's pins and outline match | | sign-off `frozen`, `make compare-lef-g1200` |
| IR drop | at most 3% per rail | 1.34% VDD | 1.11% VSS | sign-off |
| DRC, LVS, routing | clean | pass, stock-rule markers only in the 343 of 625 windows read over nine draws; LVS pass; 0 router violations | pass | sign-off, `make drc-windows-g1200` |
| through bus | exactly 2 cycles, no logic | buffers only on 520 of 520 bits; every word of every bench run on the final netlist at 833 ps left 2 cycles later, unchanged | same | `through_bus` |
| symbol throughput, PTRS latency | at most 1,584 and 52 cycles | 792 and 32 cycles | same | bench `workload` |
| power | no target for the grade | 70.58 mW on the workload | 65.39 mW | sign-off |
| mean supply current | no limit | 100.8 mA | 93.4 mA | `make integration-figures-g1200` |
| cells | about 50,000 (ceiling 100,000) | 50,709 synthesized (sign-off's count), 71,543 placed | 48,831, 63,370 | sign-off |
| equivalence | routed netlist equal to the RTL it synthesizes | EQUIVALENT | EQUIVALENT | `make equivalence-g1200` |
| hand-off views | built and held to the layout | pass, every arc within 1.17 ps at SS | one arc 5.52 ps apart | `make handoff-g1200 check-views-g1200` |

The grade's figures come from the sign-off run with `--record` on the grade's
layout (DEF SHA-256 `9910f024de2d...`), which the clean run rebuilt byte for
byte, from the own checks of the clean run, and from the flow's final timing,
integration figures and view check on that layout. The release 1.2 column
repeats its section below, or comes from the same reports on release 1.2's
layout.

What is closed for the grade: the trial at 833 ps and its path classes, the
Vt stage, the clock trees with the SRAM gates on their channel buffers, sign-off
under the release bars from a clean checkout, every own check on its layout,
the equivalence of its routed netlist, its hand-off views built and checked,
the LEF against release 1.2's, and releases 1.0, 1.1 and 1.2 rebuilt to their
signed-off DEFs.

What is open for the grade, besides release 1.2's open items, which hold for
it too:

- Global routing leaves 11 gcell edges one track over their adjusted
  capacity (release 1.0 left 7), which detailed routing clears.
- Sign-off's DRC reads 125 of the 625 windows in each draw; nine draws on
  the grade's layout read 343 of them, and 282 were read by no draw.
- The view writer leaves out the full adder's output-to-output arc on the
  worst path of a falling `dr_ready`. The grade's views pass their check on its
  layout, but on an earlier layout of its ECO stage the same arc was 11.34 ps
  apart at SS (`runs/g1200.rst`).
- Sign-off's `rtl` check rests 364 of its 41,615 compare points, bits of the
  multipliers, on 20,000 random cycles. The equivalence check proves the
  routed netlist equal to the synthesized RTL.
- The layout's multicycle on `scan_en` rests on the rule that `scan_en`
  changes only at the shift period or with the clocks stopped. The scan
  capture in `make checks-g1200` changes `scan_en` twice on the grade's
  routed netlist, as the rule allows, with the rule's assertion bound in, and
  checks the 1,044 captured bits that the netlist foretells; a copy at 833 ps
  fails on the assertion. The simulation has no delays, so the rule is held
  at the `scan_en` port only.
- Setup at SS keeps +20.4 ps, less than release 1.2's +31.1 ps, and the
  paths through the SRAMs, with each SRAM's lead, rest on the SRAM's
  typical-only view.

### Building each part

To build each part and release from a clean checkout:

    make signoff-tall SIGNOFF_FLAGS=--release   # release 1.4, the tall derivative
    make signoff-g1200 SIGNOFF_FLAGS=--release  # release 1.3, the 1.2 GHz grade
    make signoff-eco2 SIGNOFF_FLAGS=--release   # release 1.2, the part of record
    make signoff-eco1 SIGNOFF_FLAGS=--release   # release 1.1
    make signoff SIGNOFF_FLAGS=--release        # release 1.0
    make released-layout-g1200                  # the grade's layout, checked against its signed-off DEF

`make signoff-tall` rebuilds releases 1.0, 1.1 and 1.2, checks that each DEF
still has its signed-off SHA-256, builds the derivative's layout from the
committed files, runs the sign-off of `signoff/shawville_cpe_tall.toml` and
every own check on the derivative's layout (`make checks-tall`, which adds the
spare check and, since the sign-off, release 1.3's scan capture to the eight
of the other releases), and fails if any of them
fails. `make handoff-tall` and `make check-views-tall` then build and check its
views in `build/handoff-tall/`, `make compare-lef-tall` tables its LEF against
release 1.2's (after `make handoff-eco2`), and `make equivalence-tall` proves
its routed netlist equal to the RTL it synthesizes. `SIGNOFF_JOBS=8` runs
sign-off's checks eight at a time (the default is 4).

`make signoff-g1200` builds the grade's layout from the committed files, runs
the sign-off of `signoff/shawville_cpe_g1200.toml` and every own check on the
grade's layout (`make checks-g1200`), and fails if any of them fails. `make
handoff-g1200` and `make check-views-g1200` then build and check the grade's
views in `build/handoff-g1200/`, `make compare-lef-g1200` sets its LEF against
release 1.2's (after `make handoff-eco2`), and `make equivalence-g1200` proves
its routed netlist equal to the RTL it synthesizes.

## Release 1.2

Release 1.2, the part of record at 1.0625 GHz, gates the clock of each SRAM with its
own access, which takes the power on the workload from 86.35 to 65.39 mW.
The function, ports, pins, outline, budgets, modes and registers are release
1.1's. The change was made as a power ECO on release 1.1's routed database,
which make rebuilds through release 1.0 from the same committed files. The
RTL change is one more patch in `eco/` (`eco/rtl-eco2.patch`), applied to a
copy after release 1.1's, so `rtl/`, `tb/`, `model/` and release 1.1's
patches stay as released.

Its layout and figures come from commit `41028af`. `make signoff-eco2
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`, run once from a clean checkout of
that commit with `build/` empty, rebuilt releases 1.0 and 1.1 to DEFs with the
SHA-256 of the signed-off ones (`7e4369e2...` and `85658ceff728...`), ran the
ECO stage, which gave the DEF of the recorded run byte for byte
(`ffb5674db2ee...`), and the sign-off of `signoff/shawville_cpe-eco2.toml`,
and gave **SIGNOFF PASS** under the release bars (30 checks passed, 4 not
applicable), with all eight of the project's own checks passing on the ECO
layout. It took 31 minutes. In the same checkout `make signoff-eco1 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8` and then `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF
PASS for release 1.1 (30 passed, 4 not applicable) and release 1.0 (29
passed, 5 not applicable) again, each with its own checks passing, in 29 and
42 minutes. The commits after `41028af` change documents, reports that build
nothing (the final timing's edge lines, the DRC window and tile targets) and
the wording of an open item. The README's commands were then run once more,
as written here, from a clean checkout of `e4ba6e4`: release 1.2 (with
`SIGNOFF_JOBS=8`) gave SIGNOFF PASS with its own checks passing and the same
DEF in 31 minutes, and release 1.1 gave SIGNOFF PASS with its own checks
passing in 51 minutes. Release 1.0's command was still running when work
stopped, so that repeat has no result. The record of the ECO is
`runs/eco2.rst`, and the release note, with what changed for the top owner, is
`doc/release.rst`.

`make signoff-eco2` rebuilds releases 1.0 and 1.1, checks that both DEFs still
have their signed-off SHA-256, runs the ECO stage, the sign-off of
`signoff/shawville_cpe-eco2.toml` and every own check on the ECO layout, and
fails if any of them fails. `SIGNOFF_JOBS=8` runs sign-off's checks eight at a
time (the default is 4). `make handoff-eco2` and `make check-views-eco2` then
build and check release 1.2's views in `build/handoff-eco2/`.

<img src="doc/eco2.png" width="420" alt="Release 1.2's change: the eight SRAM clock gates in the mid-channel between the two rows of SRAMs, and the 33 nets routed again">

| target | specification | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| power | at most 70 mW on the workload (release 1.2 goal) | 65.39 mW | 86.35 mW | sign-off |
| SRAM clock pins | toggle only with an access | 2 toggles per access on every SRAM, 2.32 mW for all eight | every cycle, 22.89 mW | sign-off `power`, `make power-breakdown-eco2` |
| setup | 941 ps at SS, 30 ps uncertainty, 5% OCV | +31.1 ps (func, SS) | +27.7 ps | sign-off |
| hold | 10 ps uncertainty, at SS and FF | +25.6 ps at SS, +12.7 ps at FF, both modes | +39.2, +12.7 ps | sign-off |
| SRAM clock lead (DR-10) | at least 45 ps at FF over the launching flip-flops | 55.8 to 69.4 ps at FF (45.7 ps or more over each SRAM's own), 96.9 to 116.4 ps at SS | 48.8 to 52.5 ps at FF | `make final-timing-eco2` |
| SRAM input hold | no hold buffer on the 2,128 inputs | +34.5 ps at FF, none in series, but 259 behind a hold buffer ahead of an inverter, kept from release 1.0 | +26.8 ps | `make final-timing-eco2`, `make hold-buffers-tall` |
| frozen layout | pins, pin order, outline, placement of every released cell | no change; 8 cells added, 0 removed, resized or moved | | sign-off `frozen` |
| change size | goals derived from the change: at most 24 cells and 60 nets | 8 cells added, 32 nets routed again | | sign-off `goals` |
| gate proof | the SRAM clock rises exactly with `access` (ER-7) | proved; two broken copies refuted | | `make prove-eco2`, `make prove-eco2-fault` |
| clock-pin slew | under 60 ps at SS | 55.6 ps, worst of 15,433 tree pins; 30.2 ps at the SRAM pins, 21.6 ps at the gates | 55.5 ps of 15,417; 30.0 ps at the SRAM pins | `clock_slew`, `make final-timing-eco2` |
| IR drop | at most 3% per rail | 1.11% VSS, 1.07% VDD | 1.10% | sign-off |
| DRC, LVS, routing | clean | pass, stock-rule markers only; 48 of the 57 windows that the change touches read over nine draws, the other 9 by the flow's deck over their tiles; LVS pass; 0 router violations | pass | sign-off, `make drc-windows-eco2 drc-tiles-eco2` |
| mean supply current | no limit | 93.4 mA | 123.4 mA | `make integration-figures-eco2` |
| output hold | at SS and FF | +23.4 ps at FF (`s_axi_rdata[9]`) | +23.4 ps | sign-off |
| port-register skew | within 30 ps of the mean | 18.3 ps at SS, 13.8 ps at FF (`clk`) | 17.8, 13.0 ps | `port_skew` |
| cells | about 50,000 (ceiling 100,000) | 48,831 synthesized, 63,370 placed | 48,615, 63,362 | sign-off |
| bench, coverage, mutants | bench under 40 s; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 5.6 s; 99.32% and 99.15%; 29 of 30 and 18 of 20 | 7.1 s; the same | sign-off |

The release 1.2 figures come from the sign-off run with `--record` on the
layout of the ECO stage (DEF SHA-256 `ffb5674db2ee...`), which the clean run
rebuilt byte for byte, from the own checks of the clean run and from the
flow's final timing and integration figures on that layout. The release 1.1
column repeats the section below, except the SRAM figures and the supply
current, which come from the same reports on release 1.1's layout. The
accumulator loop, through bus, SLVT share, scan chains and four-state figures
of release 1.1 hold for release 1.2 unchanged.

What is closed for release 1.2: the reason for the RTL change from release
1.1's power report (`runs/eco2.rst`), the function (bench, coverage and
mutants on the patched RTL, and the gate's proof), the ECO stage on release
1.1's database with only the change routed, its sign-off with the `[frozen]`
table and goals and `power_mw` under 70 mW, every own check on the ECO layout,
the equivalence of its routed netlist with the patched RTL, the hand-off views
built by `make handoff-eco2`, and releases 1.0 and 1.1 rebuilt to their
signed-off DEFs.

What is open for release 1.2, besides the open items of releases 1.0 and 1.1
below, which hold for it too:

- `make check-views-eco2` fails on the same single arc as releases 1.0 and
  1.1 (5.52 ps at SS against the check's 5 ps).
- Nine windows that the change touches, on the new route of
  `clknet_3_0__f_clk`, are read by no sign-off draw. The flow's deck over the
  eleven tiles that hold them found a change in one stock rule only (M5.S.5,
  +2) against release 1.1 (`runs/eco2.rst`).
- The east channel's larger lead takes the read registers' hold at SS from
  +39.2 to +25.6 ps at sign-off. The read registers would miss hold at about
  140 ps of lead at SS, against 112.8 ps on bank 6.
- The SRAM clock lead is measured by the flow's own timing, since sign-off
  reports no lead. Bank 1 leads its own launching flip-flops by 45.7 ps at FF,
  just over the 45 ps that the design review asks for (DR-10).
- The re-tap's bound of 6 ps on the other branches of a tree net rests on
  estimated wires and on two trials (`runs/eco2.rst`).
- The gate's proof covers the logic of the patched RTL with `scan_en` low, not
  the cell's timing or the shift mode.

## Release 1.1

Release 1.1 adds one read-only register,
INPUT_STALLS at 0x018, which counts the `clk` cycles in which `eq_valid` is
high and `eq_ready` is low, saturating at 65,535. Nothing else changes for
the top: ports, pins, outline, budgets, modes and every other register are
release 1.0's. The change was made as a functional ECO on release 1.0's routed
database, which make rebuilds from the same committed files. The RTL, model,
case and bench changes are patches in `eco/`, applied to a copy, so `rtl/`,
`tb/` and `model/` stay as released.

Its layout and figures come from commit `1178e81`. `make signoff-eco1
SIGNOFF_FLAGS=--release`, run once from a clean checkout of that commit with
`build/` empty, rebuilt release 1.0 to a DEF with the SHA-256 of the
signed-off one (`7e4369e2...`), ran the ECO stage and the sign-off of
`signoff/shawville_cpe-eco1.toml`, and gave **SIGNOFF PASS** under the release
bars (30 checks passed, 4 not applicable), with all eight of the project's own
checks passing on the ECO layout. It took 36 minutes. In the same checkout
`make signoff SIGNOFF_FLAGS=--release` then gave SIGNOFF PASS for release 1.0
again (29 passed, 5 not applicable), with its own checks passing. The commits
after `1178e81` change documents and the wording of an open item only. The
record of the ECO is `runs/eco1.rst`, and the release note, with what changed
for the top owner, is `doc/release.rst`.

<img src="doc/eco1.png" width="260" alt="The west strip of release 1.1 around the added cells: the counter's flip-flops and clock gate, the other added cells and the nets routed again">

| target | specification | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup | 941 ps at SS, 30 ps uncertainty, 5% OCV | +27.7 ps (func, SS) | +27.8 ps | sign-off |
| hold | 10 ps uncertainty, at SS and FF | +39.2 ps at SS, +12.7 ps at FF, both modes | same | sign-off |
| output hold | at SS and FF | +23.4 ps at FF (`s_axi_rdata[9]`) | +23.5 ps | sign-off |
| frozen layout | pins, pin order, outline, placement of every released cell | no change; 174 cells added, 0 removed, resized or moved | | sign-off `frozen` |
| change size | goals derived from the patched synthesis: at most 200 cells and 400 nets | 174 cells added, 236 nets routed again | | sign-off `goals` |
| accumulator loop, on its own | one cycle | setup +44.3 ps at SS, hold +14.2 ps at FF | same | `acc_loop_slack` |
| port-register skew | within 30 ps of the mean | 17.8 ps at SS, 13.0 ps at FF (`clk`) | same | `port_skew` |
| clock-pin slew | under 60 ps at SS | 55.5 ps, worst of 15,417 tree pins | 55.5 ps of 15,399 | `clock_slew` |
| IR drop | at most 3% per rail | 1.10% VDD, 1.09% VSS | same | sign-off |
| DRC, LVS, routing | clean | pass, stock-rule markers only, 18 of the 21 windows that the change touches read over five draws; LVS pass; 0 router violations | pass | sign-off |
| through bus | exactly 2 cycles, no logic | buffers only on 520 of 520 bits; 2 cycles in the bench | same | bench, `through_bus` |
| symbol throughput, PTRS latency | at most 1,584 and 52 cycles | 792 and 32 cycles | same | bench `workload` |
| cells | about 50,000 (ceiling 100,000) | 48,615 synthesized, 63,362 placed | 48,835, 63,188 | sign-off |
| SLVT share | at most 32% of cells | 0% | 0% | `slvt_share` |
| scan | 16 chains, chain 15 on `axi_clk`, within 5% | chains of 829 to 846, one of 448 on `axi_clk`; flush passes | 829 to 830 | `floorplan`, `scan_flush` |
| four-state | no control output unknown after reset | 12 controls known for 389 cycles | same | `fourstate` |
| bench time | under 40 s | 7.1 s for the twelve runs | 3.9 s | sign-off |
| power | no limit | 86.35 mW on the workload | 86.34 mW | sign-off |

The release 1.1 figures come from the sign-off run with `--record` on the
layout of the ECO stage (DEF SHA-256 `85658ceff728...`), which the clean run
rebuilt byte for byte, and from the own checks on that layout. The release
1.0 column repeats the section below.

What is closed for release 1.1: the function (model, bench and mutants on the
patched RTL), the ECO stage on the released database with only the change
routed, its sign-off with the `[frozen]` table and goals, every own check on
the ECO layout, the equivalence of its routed netlist with the patched RTL,
and the hand-off views built by `make handoff-eco1`.

What is open for release 1.1, besides release 1.0's open items below, which
hold for it too:

- `make check-views-eco1` fails on the same single arc as release 1.0
  (5.52 ps at SS against the check's 5 ps).
- Sign-off's DRC reads a fifth of the windows in each draw. Five draws on the
  ECO layout read all but three of the windows that the change touches, with
  markers of stock rules alone. The other three, at the west edge, were read
  by seeds 16, 18 and 19 on the release 1.2 layout, which holds the change
  unchanged (`runs/eco2.rst`).
- That a clear wins over a stall in the same cycle is checked only as far as
  the ports show it, since the bench does not time its reads to the clear's
  latency (`doc/verification.rst`).

`make signoff-eco1` rebuilds release 1.0's layout, checks that its DEF still
has the SHA-256 of the signed-off one, runs the ECO stage, the sign-off of
`signoff/shawville_cpe-eco1.toml` and every own check on the ECO layout, and
fails if any of them fails. `make handoff-eco1` and `make check-views-eco1`
then build and check release 1.1's views in `build/handoff-eco1/`, as
`make handoff` and `make check-views` do for release 1.0.

## Release 1.0

Release 1.0's layout and figures come from commit `886912c`, run `closure`. `make signoff SIGNOFF_FLAGS=--release`, run once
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
| `eco/` | releases 1.1 and 1.2: the RTL, model, case and bench patches, the design descriptions of the patched copies (the grade's and the derivative's too), and their make rules |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench, simulation models, generated bench cases and their generator, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout (the derivative's too); `constraints/g1200/` for the grade |
| `flow/` | OpenROAD-flow-scripts settings and hooks, the ECO stage, the ECO stages of releases 1.1 and 1.2, reports and pictures; `flow/g1200/` and `flow/g1200.mk` for the grade's flow variant, its Vt stage and its ECO stage; `flow/tall/`, `flow/tall.mk` and `flow/tall_checks.mk` for the tall derivative's floorplan, spares, flow variant, ECO stage, checks and reports |
| `formal/` | the formal job on the phase unit's result queue, and the proof of release 1.2's SRAM clock gate |
| `scripts/` | the project's own checks of targets that sign-off does not measure, and the power breakdown of a sign-off run |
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
`signoff run signoff/shawville_cpe.toml --only lock,design,bench,coverage,mutants`
on release 1.0's files.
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
For release 1.1, `make eco1-test` runs the patched model's self-checks and
the sign-off command's lock, design, bench, coverage and mutants on the
patched copy (CI runs the same without coverage and mutants, as
`make eco1-ci`), `make eco1` builds its layout, `make checks-eco1` runs the
own checks on it, `make equivalence-eco1` proves its routed netlist equal to
the patched RTL, and `make eco1-fault-clock-path` shows the ECO stage's
clock-gate check failing on a gated leaf.
For release 1.2, `make eco2-test` runs the sign-off command's lock, design,
bench, coverage and mutants on the patched copy (CI runs `make eco2-ci`: lock,
design, bench and the gate's proofs), `make eco2` builds its layout, `make
checks-eco2` runs the own checks on it, `make equivalence-eco2` proves its
routed netlist equal to the patched RTL, `make prove-eco2` and `make
prove-eco2-fault` run the gate's proof and refute its broken copies, `make
final-timing-eco2` reports the SRAM clock leads and holds of releases 1.1 and
1.2, `make power-breakdown-eco1` and `make power-breakdown-eco2` break each
release's sign-off power down (the first with `POWER_RUN=` set to the folder
of a release 1.1 sign-off run), `make drc-windows-eco2` lists the DRC windows that the change touches and
which of sign-off's draws read them (each draw made by `make
eco2-drc-seedN`), `make drc-tiles-eco2` runs the flow's deck over the tiles
of the windows that no draw reads,
and `make eco2-fault-structure` shows the ECO stage's structure check failing.
For the 1.2 GHz grade, `make g1200-test` runs the sign-off command's lock,
design, bench, coverage and mutants on its copy at 833 ps (CI runs `make
g1200-ci`: lock, design, bench, then the placement and `signoff run --early`
on the placed DEF), `make g1200-synth`, `make g1200-place` and `make g1200`
build its synthesis, placement and layout, `make place-timing-g1200` and
`make final-timing-g1200` report its slack by path class and port group,
placed and final, with the SRAM clock leads, `make checks-g1200` runs the own
checks on it, `make g1200-check-faults` shows the checks that the grade added
failing on bad inputs, `make integration-figures-g1200` measures its
integration figures against release 1.2's, `make power-breakdown-g1200`
breaks its sign-off power down, and `make drc-windows-g1200` lists the DRC
windows that its sign-off draws read (each draw made by `make
g1200-drc-seedN`, the record run's folder given by `G1200_DRC_RECORD=`).
For the tall derivative, `make tall-test` runs the sign-off command's lock,
design, bench, coverage and mutants on its copy (CI runs `make tall-ci`: lock,
design, bench, then the placement with the constraint, floorplan and spare
checks and `signoff run --early` on the placed DEF), `make tall-synth`, `make
tall-place` and `make tall` build its synthesis, placement and layout, `make
place-timing-tall`, `make cts-timing-tall`, `make final-timing-tall` and `make
scan-en-timing-tall` report its slack by path class and port group, placed,
after the tree and final, with the SRAM
clock leads and the `scan_en` paths on `clk`, `make hold-trace-tall` traces
the through-bus inputs' hold through the estimates of the stages of releases
1.3 and 1.4, `make hold-buffers-tall` counts hold buffers by class and the SRAM
inputs behind one, `make pin-groups-tall` tables each pin group's edge, layer
and extent, `make checks-tall` runs the own checks on it, `make
tall-check-faults` shows the checks that the derivative added failing on bad
inputs, `make integration-figures-tall` measures its integration figures
against release 1.2's, `make power-breakdown-tall` breaks its sign-off power
down, `make drc-windows-tall` lists the DRC windows that its sign-off
draws read (each draw made by `make tall-drc-seedN`), `make tall-trial-east`
builds the fallback floorplan's trial through the global route with its
pictures `doc/tall-east-placement.png` and `doc/tall-east-congestion.png`, and
`make floorplan-regions-tall` counts each unit's flip-flops and the global
route's congestion by region on both floorplans.
`make picture picture-placement picture-congestion picture-eco1 picture-eco2 picture-g1200 picture-tall picture-tall-placement picture-tall-congestion picture-tall-spares` draw the pictures in
`doc/`, `make integration-figures` measures the integration notes' figures,
and `make prove` and `make prove-fault` run the formal job.
