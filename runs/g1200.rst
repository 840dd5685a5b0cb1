Release 1.3: the 1.2 GHz grade
==============================

The grade is release 1.2's function laid out anew for ``clk`` at 833 ps and
``axi_clk`` at 1,666 ps, on release 1.0's floorplan. ``make g1200`` copies the
released sources, applies release 1.1's and release 1.2's patches, synthesizes
the copy for 833 ps (``build/g1200/synth``) and runs the flow variant
``g1200`` and its ECO stage ``g1200_eco`` into
``build/flow/results/asap7/shawville_cpe/``. No RTL patch of the grade's own
was needed. The figures below come from the runs named with them, all made
in the working checkout on this machine.

Constraints
-----------

Sign-off's functional constraints (``constraints/g1200/func.sdc``) are the
specification's budgets with the two periods (``constraints/g1200/budgets.sdc``)
and ``scan_en`` held at 0, and its shift mode is release 1.0's
``constraints/shift.sdc``. The layout's constraints
(``constraints/g1200/layout.sdc``) differ from the functional ones in two
ways only:

.. list-table::
   :header-rows: 1

   * - constraint
     - layout
     - sign-off
     - reason
   * - ``scan_en`` held by case analysis
     - no
     - 0 in ``func``, 1 in ``shift``
     - the layout must time and repair the ``scan_en`` tree and the shift
       paths, which both modes at sign-off hold still
   * - multicycle from ``scan_en``, 12 ``clk`` or 6 ``axi_clk`` cycles of
       setup, hold at the launching edge
     - yes
     - no
     - ``scan_en`` changes only at the shift period or with the clocks
       stopped, so its paths are sized for 9,996 ps and keep their hold
       repair (design review ER-8)

Release 1.0's build keeps its own ``constraints/flow.sdc``, ``func.sdc`` and
``shift.sdc`` byte for byte, so its DEF is unchanged.

Synthesis
---------

.. list-table:: Synthesis of the patched RTL (``make g1200-synth``)
   :header-rows: 1

   * - figure
     - release 1.0 at 941 ps
     - grade at 833 ps
   * - cells
     - 48,843
     - 52,015
   * - registers
     - 12,897
     - 12,913
   * - standard-cell area before scan
     - 7,267.1 um2
     - 7,588.0 um2
   * - standard-cell area after the scan swap
     - 8,508.7 um2
     - 8,704.5 um2
   * - starting utilization of the fixed core (59,167.2 um2)
     - 52.14%
     - 52.48%

The scan-swapped area grew by 196 um2, against the 509 um2 that the floorplan
check's 53% leaves (design review ER-11), so the synthesis script stayed
release 1.0's, with only the constraints changed. A trial at the synthesis
tool's high effort gave 49,801 cells and 184 um2 less area, with a worse
estimate of the worst path (-195.5 against -138.1 ps, both before any
repair), and warned that its cells give an unknown value at
``dr_slot_start`` from power-up where the RTL has a value, a risk for the
four-state check, so it was not taken. The
registers are release 1.2's, with the 16 of the stall counter and no new
ones.

The trial at 833 ps
-------------------

The patched RTL was placed on release 1.0's floorplan by the same scripts,
with scan flip-flops, clock gates, 5% OCV and 30 ps of uncertainty in, and the
read registers placed freely (ER-10). ``make place-timing-g1200`` reads the
placed design with the layout's constraints (``flow/g1200/report_classes.tcl``).
The clocks are ideal before the tree, and wires are estimated from placement.

.. list-table:: Worst setup path of each class on the placed design at SS (run ``g1200-place``)
   :header-rows: 1

   * - class
     - slack
     - cells
     - wires
     - endpoint
   * - accumulator loop
     - +53.3 ps
     - 717.8 ps
     - 3.3 ps
     - ``u_estimator.acc_q0[4]``
   * - derotator
     - +19.3 ps
     - 751.2 ps
     - 3.3 ps
     - ``gen_lane[2].u_multiplier.q_low[19]``
   * - CORDIC, vectoring
     - +27.6 ps
     - 742.0 ps
     - 5.3 ps
     - ``u_vector.g_stage[3].stage_x[26]``
   * - CORDIC, rotation
     - +26.6 ps
     - 744.7 ps
     - 2.6 ps
     - ``u_rotate.g_stage[2].stage_y[18]``
   * - configuration copy (``axi_clk`` to ``clk``)
     - +220.1 ps
     - 520.0 ps
     - 1.5 ps
     - ``u_extractor.next_config[160]``
   * - through bus, first to second stage
     - +326.9 ps
     - 380.2 ps
     - 53.5 ps
     - ``u_through_bus.second[80]``
   * - SRAM inputs
     - +530.2 ps
     - 216.4 ps
     - 6.5 ps
     - ``u_bank2.u_sram/wd_in[12]``
   * - SRAM reads
     - +330.9 ps
     - 239.8 ps
     - 197.7 ps
     - ``u_bank0.read_data[63]``
   * - ``eq_`` inputs
     - +138.6 ps
     - 236.7 ps
     - 6.4 ps
     - ``u_extractor.ready``
   * - ``dr_ready``
     - +67.7 ps
     - 284.1 ps
     - 39.1 ps
     - ``u_derotator.credits[1]``
   * - ``eq_ready``
     - +87.0 ps
     - 302.5 ps
     - 23.1 ps
     - port
   * - ``dr_`` outputs
     - +165.8 ps
     - 247.8 ps
     - 8.9 ps
     - ``dr_valid``
   * - ``thru_in_`` inputs
     - +232.8 ps
     - 28.5 ps
     - 0.3 ps
     - ``u_through_bus.first[130]``
   * - ``thru_out_`` outputs
     - +167.6 ps
     - 164.8 ps
     - 0.3 ps
     - ``thru_out_data[1]``
   * - AXI inputs
     - +487.5 ps
     - 114.8 ps
     - 1.3 ps
     - ``u_axi_regs.write_response``
   * - AXI outputs
     - +405.9 ps
     - 217.1 ps
     - 3.4 ps
     - ``s_axi_rvalid``
   * - ``scan_en``
     - +6,694.9 ps
     - 4,413.7 ps
     - 391.8 ps
     - timed over 9,996 ps

No endpoint missed at SS: the placement repair, in LVT and RVT cells only,
left +16.2 ps by its own count and +19.3 ps by the report. No ``scan_en``
path is among the worst, since the layout's constraints time it at the shift
period (ER-8). With the release 1.0 constraints it would have been timed
over 833 ps. The through-bus inputs have no hold buffers yet, which is why
their setup reads +232.8 ps here against +36.1 ps on the final layout.

No class missed by more than Vt and sizing can give, so no RTL structure was
changed. In particular ``dr_ready`` into the output queue (ER-12) kept
+67.7 ps where release 1.0's figures less 108 ps had foretold -35.9 ps:
synthesis for the shorter period built the path from fewer levels, so the
select that the plan offered was not written.

The first placement of the trial took 7,509 SLVT cells, 480 of them flip-flops,
because the detailed placement stage sets no dont-use list before the hook's
setup repair runs. ``flow/g1200/place_repair.tcl`` now sets the list itself,
and SLVT comes only from the Vt stage. The placement repair then read
-78.7 ps before and +16.2 ps after, without SLVT.

Layout runs
-----------

Each run rebuilt the stages whose inputs changed, through routing, the ECO
stage and sign-off's slack and electrical checks (``signoff run
signoff/shawville_cpe_g1200.toml --only slack,electrical``).

.. list-table:: Setup by stage at SS (flow's estimate, then sign-off)
   :header-rows: 1

   * - run
     - change
     - placement
     - tree
     - global route
     - extracted, before the ECO
     - sign-off setup at SS
     - sign-off hold at FF
   * - ``g1200-r1``
     - first layout, SLVT barred from repair
     - +16.2 ps
     - +9.9 ps
     - +5.8 ps
     - -12.4 ps, 127 ends
     - +5.8 ps
     - +11.5 ps
   * - ``g1200-r2``
     - Vt stage at 10 ps, through-bus hold trimmed to 15 ps
     - +16.2 ps
     - +9.9 ps
     - +10.1 ps
     - -8.4 ps, 132 ends
     - +9.3 ps
     - +10.1 ps
   * - ``g1200-r3``
     - Vt stage at 20 ps at global route, trim to 20 ps
     - +16.2 ps
     - +9.9 ps
     - +16.8 ps
     - -0.7 ps, 1 end
     - +20.4 ps
     - +12.4 ps

Run ``g1200-r1``. Sign-off's worst setup paths were all through-bus inputs,
``thru_in_data[270]`` to ``u_through_bus.first[270]`` at +5.8 ps, each with
five hold buffers and its input buffer (220 ps at SS). The same path held
+47.7 ps of hold at FF, and every through-bus input held at least +29.8 ps,
against the 12 ps that the ECO stage aims at. The tree stage and global route
had repaired their hold against estimated wires and clock arrivals, and the
extracted layout gave these paths far more hold than the estimates did. Why
the estimates parted so far on these paths was not traced. Each ps of delay
at FF costs about two at SS, so the surplus weighed on setup twice over.

Fix: the ECO stage (``flow/g1200/eco.tcl``) now takes hold buffers off a
through-bus input whose setup at SS is under 30 ps, nearest the port first,
while its hold at FF stays a margin above the ECO's target, with the
extracted wires of the routed database. With a margin of 3 ps (run
``g1200-r2``) 919 buffers came off, and sign-off read +10.1 ps of hold at FF,
so the margin became 8 ps (run ``g1200-r3``): 745 buffers came off, and the
through-bus inputs read +36.1 ps of setup at SS and +15.2 ps of hold at FF.

The next paths in ``g1200-r2`` were internal: ``dr_ready`` to the output
queue's count at +8.4 ps and the configuration copy at +13.3 ps by the flow's
final timing. The extracted timing had read 18.5 ps below the global route's
estimate (-8.4 against +10.1 ps), so the Vt stage at global route aims at
20 ps from run ``g1200-r3`` on, and the others at 10 ps, one stage's loss
(placement +16.2, tree +9.9, global route +5.8 ps in run ``g1200-r1``).

Vt stage
--------

``flow/g1200/vt_swap.tcl`` runs at the end of placement, of the tree stage
and of global route. It ranks the setup endpoints at SS below its margin by
slack, walks each path from the worst, and moves its cells one Vt step a
round, RVT to LVT first and LVT to SLVT next, until no endpoint is below the
margin, no cell on the failing paths can be swapped, or SLVT reaches 28% of
the cells. Registers, clock gates, cells of the clock network and hold buffers
keep their Vt, and so does any cell with under 10 ps of hold at FF once the
tree is built. It fails if an endpoint starts at ``scan_en``.

.. list-table:: SLVT share and leakage by stage (run ``g1200-r3``, leakage at SS)
   :header-rows: 1

   * - stage
     - cells swapped
     - SLVT
     - standard-cell leakage
     - SRAM leakage
   * - placement
     - 0, no endpoint under 10 ps (worst +19.3 ps)
     - 0 of 58,254
     - 574.9 uW
     - 1,031.2 uW
   * - tree
     - 0, no endpoint under 10 ps (worst +12.9 ps)
     - 0 of 69,057
     - 650.3 uW
     - 1,031.2 uW
   * - global route
     - 449 (247 steps RVT to LVT, 253 LVT to SLVT), stopped with only hold buffers left on the paths under 20 ps
     - 253 of 71,751 (0.35%)
     - 665.8 uW
     - 1,031.2 uW
   * - final layout (ECO stage)
     - none; its repairs use LVT and RVT
     - 253 of 71,543 (0.35%), the ``slvt_share`` check
     - about 0.07 mW at the typical corner (sign-off's 1.10 mW of leakage less the SRAMs')
     - 1.03 mW at the typical corner

No flip-flop, clock gate or clock buffer was swapped. The stage stopped at
global route with 35 endpoints still under 20 ps, whose paths held only hold
buffers and the through-bus repeaters.

SRAM clocks
-----------

In the tree stage (``flow/g1200/cts_finish.tcl``) each SRAM's clock gate,
held off the net while the tree is built, is moved beside the SRAM's own
BUFx12f, which drives the pin, and the four gates of a channel hang on one
channel buffer. The channel buffer is tried on every inner net of the
``clk`` tree. It keeps the tap with the least lead at FF over each SRAM's own
launching flip-flops that is still above 50 ps (45 ps at sign-off and 5 ps for
the routed wires), with an edge under 50 ps and at least 15 ps of hold on the
read registers at SS and FF (ER-9). No delay cell was needed: the west channel
took ``clknet_3_2__f_clk``, the east one ``clknet_3_3__f_clk``. The first
trial, which took the least lead above 45 ps, chose taps at 45.4 and 46.4 ps,
too close to the bound for the routed wires.

.. list-table:: SRAM clock lead and read-register hold on the final layout (``make final-timing-g1200``)
   :header-rows: 1

   * - SRAM
     - lead at FF, own flip-flops
     - lead at SS
     - input hold at FF
     - read hold at SS
     - read hold at FF
   * - bank 0
     - 73.3 ps, 70.3 ps
     - 117.1 ps
     - 35.8 ps
     - 54.0 ps
     - 100.8 ps
   * - bank 1
     - 73.9 ps, 73.2 ps
     - 117.4 ps
     - 43.7 ps
     - 44.9 ps
     - 95.5 ps
   * - bank 2
     - 58.1 ps, 56.3 ps
     - 95.9 ps
     - 21.3 ps
     - 50.4 ps
     - 105.2 ps
   * - bank 3
     - 59.2 ps, 57.7 ps
     - 97.1 ps
     - 23.7 ps
     - 48.0 ps
     - 105.0 ps
   * - bank 4
     - 73.3 ps, 68.2 ps
     - 116.6 ps
     - 30.7 ps
     - 52.9 ps
     - 99.5 ps
   * - bank 5
     - 74.0 ps, 68.7 ps
     - 117.8 ps
     - 34.8 ps
     - 41.9 ps
     - 99.2 ps
   * - bank 6
     - 57.9 ps, 66.6 ps
     - 95.0 ps
     - 37.6 ps
     - 53.0 ps
     - 103.1 ps
   * - bank 7
     - 59.6 ps, 68.3 ps
     - 97.7 ps
     - 31.7 ps
     - 55.6 ps
     - 105.7 ps

Every SRAM leads its own launching flip-flops by at least 56.3 ps at FF
(DR-10), the read registers keep at least +41.9 ps of hold at SS and +95.5 ps
at FF, and no hold buffer stands in series on an SRAM input. Traced back
through inverters too (``flow/tall/report_sram_inputs.tcl``, release 1.4), 12
of the 2,128 SRAM inputs lie behind a hold buffer on the register ahead of an
inverter, which the count of buffers in series did not see. In release 1.2
the leads at FF were 55.8 to 69.4 ps.

Timing against release 1.2
--------------------------

.. list-table:: Worst slack by class and port group, flow's final timing with sign-off's functional constraints (``make final-timing-g1200``)
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, grade
     - hold at FF, release 1.2
     - hold at FF, grade
   * - accumulator loop
     - +44.3 ps
     - +53.9 ps
     - +41.4 ps
     - +29.2 ps
   * - derotator
     - +29.2 ps
     - +26.6 ps
     - +13.1 ps
     - +13.3 ps
   * - CORDIC, vectoring
     - +27.6 ps
     - +16.9 ps
     - +14.8 ps
     - +10.9 ps
   * - CORDIC, rotation
     - +14.9 ps
     - +22.6 ps
     - +14.7 ps
     - +12.4 ps
   * - configuration copy
     - +22.3 ps
     - +14.0 ps
     - +13.8 ps
     - +14.4 ps
   * - through bus, first to second stage
     - +349.6 ps
     - +274.0 ps
     - +68.9 ps
     - +72.7 ps
   * - SRAM inputs
     - +464.2 ps
     - +402.8 ps
     - +34.5 ps
     - +21.3 ps
   * - SRAM reads
     - +533.8 ps
     - +465.6 ps
     - +88.6 ps
     - +95.5 ps
   * - ``eq_`` inputs
     - +119.7 ps
     - +59.3 ps
     - +16.9 ps
     - +12.7 ps
   * - ``dr_ready``
     - +64.7 ps
     - +29.4 ps
     - +19.9 ps
     - +35.7 ps
   * - ``eq_ready``
     - +233.8 ps
     - +140.5 ps
     - +54.7 ps
     - +41.2 ps
   * - ``dr_`` outputs
     - +240.0 ps
     - +171.6 ps
     - +42.0 ps
     - +20.1 ps
   * - ``thru_in_`` inputs
     - +117.2 ps
     - +36.1 ps
     - +23.4 ps
     - +15.2 ps
   * - ``thru_out_`` outputs
     - +216.6 ps
     - +151.3 ps
     - +31.1 ps
     - +21.4 ps
   * - AXI inputs and ``axi_rst_n``
     - +424.2 ps
     - +153.0 ps
     - +20.5 ps
     - +21.9 ps
   * - AXI outputs
     - +526.7 ps
     - +366.0 ps
     - +74.9 ps
     - +62.9 ps
   * - ``rst_n``
     - +297.9 ps
     - +144.9 ps
     - +28.7 ps
     - +41.2 ps
   * - ``scan_in`` to the chains
     - +233.6 ps
     - +144.6 ps
     - +22.5 ps
     - +21.4 ps

The ``scan_in`` row first held the worst path of the ``axi_clk`` group alone
(+1021.1, +815.4, +31.0 and +28.5 ps), from reports made before the class
report took the worst path over all groups; the row above comes from the same
target run again, release 1.4, on the same layouts, and every other row read
the same.

Release 1.2 is timed at 941 ps with its own constraints, the grade at 833 ps.
The flow's timer gives the output ports reconvergence credit on the common
clock path, which sign-off does not, so sign-off's hold at the outputs reads
lower (the ECO stage judges them without that credit). The
``dr_ready`` path, which the plan expected to miss by 35.9 ps (ER-12), keeps
+29.4 ps, and the ``eq_`` and ``thru_in_`` inputs, expected at about 18 and
17 ps, keep +59.3 and +36.1 ps.

Power
-----

.. list-table:: Power on the workload, by part (``make power-breakdown-g1200 POWER_RUN=build/signoff/g1200-record``, and the same for release 1.2's run ``eco2-record``)
   :header-rows: 1

   * - part
     - release 1.2, 58.4 us
     - grade, 51.7 us
   * - SRAM internal power (clock pins)
     - 2.319 mW
     - 2.620 mW
   * - SRAM switching and leakage
     - 1.292 mW
     - 1.348 mW
   * - sign-off's fixed 5 mW for each SRAM
     - 40.000 mW
     - 40.000 mW
   * - clock tree (buffers and gates)
     - 3.450 mW
     - 4.050 mW
   * - rest of the logic (sequential and combinational)
     - 18.329 mW
     - 22.560 mW
   * - total (``power_mw``)
     - 65.391 mW
     - 70.578 mW

The workload is the same 62,033 cycles, so it runs 13% faster at 833 ps, and
every part that moves with the clock grows by about that much: the clock tree
by 17%, the rest of the logic by 23% (the repairs' larger cells and the hold
buffers add to the frequency's 13%). The SRAM clock pins still toggle twice
per access, at 2.71 pJ per access. The plan had expected about 69 mW before
any growth from sizing. No power target is set for the grade.

Sign-off
--------

``signoff run signoff/shawville_cpe_g1200.toml -j 8 --record`` on the
layout of run ``g1200-r3`` (DEF SHA-256 ``9910f024de2d...``,
``build/signoff/g1200-record``) gave SIGNOFF PASS and wrote the row
``shawville_cpe_g1200`` of ``runs/signoff.csv``::

  PASS  frozen       4 of 4 items passed, 265 s
  PASS  slack        36 of 36 items passed, 254 s
  PASS  clocks       16 of 16 items passed, 1352 s
  PASS  ir           2 of 2 items passed, 1453 s
  PASS  drc          3 of 3 items passed, 1766 s
  SIGNOFF PASS shawville_cpe_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... power_mw=70.578 period_ns=0.833 setup_slack_ns=0.020446 hold_slack_ns=0.012448 ...

The ``[frozen]`` table starts from release 1.2's final DEF and keeps ports,
pins, pin order and outline, each with 0 changes. It leaves out the netlist
and logic, because the grade is synthesized anew and its cells, sizes and
nets differ, and placement, clock tree and base layers, because every cell
is placed, both trees built and every net routed anew.

The first clean run, of commit ``ef9c043``, rebuilt the grade's layout to the
same DEF byte for byte and passed every check but ``frozen``, whose start,
release 1.2's final DEF, a clean checkout did not have::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/flow/results/asap7/shawville_cpe/eco2/6_final.def
  SIGNOFF FAIL shawville_cpe_g1200 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Its own checks all passed::

  CHECK port_skew PASS SS clk 20.0 ps over 1489, axi_clk 2.3 ps over 96; FF clk 10.7 ps over 1489, axi_clk 3.0 ps over 96
  CHECK acc_loop_slack PASS SS setup +53.9 ps, hold +42.1 ps; FF setup +402.2 ps, hold +15.2 ps
  CHECK clock_slew PASS SS/func worst 51.4 ps at clkbuf_2_0_0__014521_/A over 15453 pins, limit 60.0 ps; ...
  CHECK slvt_share PASS 0.35% SLVT of 71543 cells

``make signoff-g1200`` now rebuilds releases 1.0, 1.1 and 1.2 first and checks
each DEF against its signed-off SHA-256. From a clean checkout of commit
``a7fa77d`` with ``build/`` empty, ``make signoff-g1200 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` rebuilt releases 1.0, 1.1 and 1.2 to their signed-off DEFs,
the grade's layout to the recorded DEF byte for byte, and gave SIGNOFF PASS
with every own check passing, in 40 minutes::

  release 1.2 DEF rebuilt with SHA-256 ffb5674db2ee6b542b2a1b3b9e5f04030d6274149afa395fd01e0895250cb275
  PASS  frozen       4 of 4 items passed, 241 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shawville_cpe_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK floorplan PASS placed utilization 52.48%, aspect 1.0002, 8 SRAMs, 16 chains of 831 to 831 flip-flops; ...
  CHECK through_bus PASS 520 of 520 bits pass through two flip-flops with buffers only; test=workload 62030 words, each after 2 cycles; ...
  CHECK scan_flush PASS chains 16 chains of 448 to 831 flip-flops; simulation 16 chains shifted, 1536 bits compared
  CHECK fourstate PASS 12 controls known for 389 cycles from reset

Scan capture
------------

The scan flush holds ``scan_en`` high from its start, so the assertion of the
``scan_en`` rule that is bound into it never sees a change. The scan capture
(target ``check-scan-capture``, which ``make checks-g1200`` runs) simulates the
grade's routed netlist without delays, with the same assertion bound in. The
16 chains are loaded with a pseudo-random pattern at the shift period of
10 ns. ``scan_en`` falls 1 ps after a rising edge, the next edge captures, and
``scan_en`` rises 1 ps after that edge. Each change therefore comes 9,999 ps
before the next rising ``clk`` edge, against the rule's 9,996 ps. Both clocks
rise at the capture. A second pattern then shifts the captured bits out.

``scripts/scan_capture_chains.tcl`` traces the chains in the netlist and
foretells the capture of each flip-flop whose clock passes no clock gate and
whose D input is reached through buffers and inverters alone from a port, a
tie cell or another chain flip-flop. On the grade these are 1,044 of the
12,913 flip-flops: both through-bus stages, the two registered resets, and the
two core status flip-flops that take the clear toggles from the AXI side. The
check passes when:

- each foretold bit leaves its chain with the foretold value,
- each chain reads at least one bit after the capture that differs from what
  a pure shift would give, which shows that the capture reached that chain,
- the load and the second pattern pass through all chains unchanged, at least
  16 bits a chain before and after the capture, and
- the assertion counts two changes of ``scan_en`` and reports no error.

On the layout of record (DEF SHA-256 ``9910f024de2d...``) ``make checks-g1200``
passed all nine checks, the scan capture in about 2 seconds of simulation::

  CHECK scan_capture PASS chains 16 chains of 448 to 831 flip-flops, capture foretold for 1044 (522 from ports, 522 from flip-flops, 0 from tie cells), not for 11615 behind gates and 254 behind logic; simulation capture at 10000 ps, scan_en changed twice, 1044 foretold bits compared, every chain reads 204 or more bits unlike a shift; 687 bits shifted before and 671 after
  note: scan_en changed 2 times, the nearest rising clk edge after a change 9999 ps later

Of the 1,044 foretold bits, 532 differ from a pure shift. ``make
g1200-check-faults`` runs two bad copies of the bench, and both fail with
their own messages. With the four cycles around the capture at 833 ps for
``clk`` and 1,666 ps for ``axi_clk``
(``tests/cases/checks/scan_en_at_speed_capture.sv``), the bench's comparisons
still pass, but the assertion fails on both changes with
``clk rose at 8471666 ps, 832 ps after scan_en changed, less than 9996 ps``
and the same at 8472499 ps. With ``scan_en`` held high inside the block
(``tests/cases/checks/scan_en_stuck_at_shift.sv``), the capture edge shifts,
532 foretold bits come out wrong and no chain reads anything but a shift.

The simulation has no delays. It shows neither the delay of the ``scan_en``
tree nor a change that reaches a flip-flop late, and it holds the rule at the
``scan_en`` port only, so that timing rests on the layout's multicycle and
its hold repair. The values captured by the other 11,869 flip-flops are not
checked, because they sit behind clock gates or logic and some take the
SRAMs' unknown read data. Both clocks rise together at the capture, so the
30 ps window of ``axi_clk`` is not simulated, and neither are stopped clocks
nor more than one capture.


DRC
---

The die is laid out anew, so its DRC was read with sign-off draws as release
1.0's was: the record run's draw and eight more with seeds 2 to 9 (``make
g1200-drc-seedN``), each on the layout of record. Every draw passed, with
markers only in the 14 rules that stock blocks break too (47,151 to 52,169
markers a draw). Together they read 343 of the 625 windows (``make
drc-windows-g1200 G1200_DRC_RECORD=build/signoff/g1200-record``), shown with
north up, one character a window, ``#`` for a window read::

  ...###.####.#.###.#.###..
  #......#######....#......
  ##.....##########......#.
  ..##.##.####.#######...##
  .###...####...#.###..####
  #####..#.#.....###...####
  ####...#.#......###..####
  ####...###.....###...####
  #.##...####...#.###..####
  .###.#..##......###...###
  ####..#####.....###...###
  ##.....###..##..##....###
  ###.#####################
  ####.#.###...##.####.####
  ####.#.####.#..####...###
  #####..###......###..####
  ####.#.#####..#.###..####
  ####.....##.....###...###
  ####.....#......##...#..#
  ...#.#.#.#.....###.....##
  ...#....##......###..####
  #.......#####.#####..####
  .........#...#......#.###
  ...#.#...#.#.......#...#.
  #.#.########.#########..#

What failed or went unchecked
-----------------------------

- Global routing leaves 11 gcell edges one track over their adjusted
  capacity, against 7 in release 1.0: four in the crossing of the mid-channel
  with the C-D channel near x 164 um, and the rest on M2 and M3 in the north
  strip at y 205 to 209 um, where the capacity is 2 to 4 tracks. Detailed
  routing cleared them (0 violations), so no fix was tried.
- Sign-off's DRC reads 125 of the die's 625 windows in each draw. Nine draws
  on the grade's layout read 343 of them (see DRC), and the other 282 were
  read by no draw.
- The hand-off views pass their check on the layout of record, but the view
  writer leaves out the full adder's output-to-output arc CON to SN, which
  lies on the worst path of a falling ``dr_ready``. On an earlier layout of
  the ECO stage (DEF SHA-256 ``e709c7dac7a5...``) this put the SS setup arc of a falling ``dr_ready`` 11.34 ps
  apart from the layout (63.44 against 74.78 ps); on the layout of record the
  next path is within 1.17 ps (``tools/README.rst``).
- Sign-off's ``rtl`` check passed, but 364 of its 41,615 compare points (bits
  of the derotator's multipliers) rest on 20,000 random cycles, not a proof.
  ``make equivalence-g1200`` proves the routed netlist equal to the RTL as
  synthesized.
- The scan flush's assertion of the ``scan_en`` rule sees no change of
  ``scan_en`` in the flush itself, which holds it high from the start. The
  scan capture covers that, at the ``scan_en`` port only and without delays,
  so the timing of the ``scan_en`` tree still rests on the layout's multicycle
  and the integration notes.
- The Vt stage's speed-up factors are rough, and its hold guard is read once a
  round, so a cell swapped later in the same round can wear hold down a little.
  Its leakage figures are at SS, sign-off's at the typical corner.
- Setup at SS is +20.4 ps, against release 1.2's +31.1 ps, and hold at FF
  +12.4 ps. The ``eq_`` inputs keep +12.7 ps of hold at FF by the flow's
  timer.
- Every path through an SRAM, and so each SRAM's lead, rests on the SRAM's
  typical-only view, with the 10% derate, and is an estimate.
- The synthesis at high effort was tried once and not taken (see Synthesis).
  It was not laid out.
- The port groups' hold at FF was read on the final layouts only, since on
  the placed design the clocks are ideal and no hold buffer is in yet.
