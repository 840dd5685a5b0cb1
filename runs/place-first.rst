First placements
================

These runs took the real netlist through ``make place`` to a legal placement
and timed it with ``flow/report_timing.tcl``: SS libraries, ideal clocks,
wires estimated from placement, ``constraints/func.sdc`` with its derates and
uncertainty. Slacks are in ps, TNS sums the failing endpoints of ``clk``,
hold is the worst of both clocks. Global routing was not run, so the table
has no overflow of the router and no DRC count. The overflow given is the
placer's final density overflow.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - clk WNS
     - clk TNS
     - axi_clk WNS
     - hold
     - area um2
   * - place-first
     - stock floorplan repair, no setup repair after placement
     - -129.2
     - -21,540.1
     - met
     - -63.0
     - 31,673
   * - place-no-floorplan-repair
     - synthesis buffers removed at the floorplan instead
     - -149.4
     - -16,169.3
     - met
     - -62.5
     - 31,590
   * - place-setup-repair
     - setup repair after detailed placement
     - +1.5
     - 0
     - +526.6
     - -61.1
     - 31,414.9
   * - place-outline
     - the same, on the later RTL and the outline derived from it
     - +36.3
     - 0
     - +542.4
     - -62.7
     - 31,042.0
   * - ci-place
     - ``make ci-place`` on the RTL as it stood last (48,890 cells)
     - +14.8
     - 0
     - +515.9
     - -64.8
     - 31,176.1

The area counts the SRAMs (22,344 um2). The first two rows give the flow's
design area, taps included, and the others leave the taps out.

Cause
-----

In place-first the floorplan step ran the stock timing repair on the
unplaced netlist. It resized 29,706 cells, 23,931 of them to another
threshold, and so turned most LVT flip-flops into RVT before the scan swap.
The worst path then started at an RVT flip-flop with 140 ps from clock to
output::

  u_derotator.layer_cosine[3][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   140.7   140.7 ^
  ...
  u_derotator.gen_lane[3].u_multiplier.q_low[22]$_DFF_P_/D          997.9
  -129.2   slack (VIOLATED)

The stock flow repairs setup only after the clock tree, so both first runs
end placement with the synthesis netlist's timing on placed wires. The worst
endpoints were the first multiplier stage of each derotator lane (two 16 by
9 products and their sum in one cycle) and the stages of the rotation CORDIC.

Fix
---

The floorplan now removes the buffers of synthesis and leaves every other
cell as synthesized (``REMOVE_ABC_BUFFERS``), so the flip-flops stay LVT. A
hook after detailed placement (``flow/place_repair.tcl``) repairs setup on
the placed design and legalizes again. Hold is left to the step after the
clock tree, where the real skew is known. The accumulator loop then has
85.5 ps of setup slack, and 96.0 ps in place-outline, where its hold slack
to the data pins is 79.5 ps::

  Startpoint: u_estimator.acc_i1[4]$_DFF_P_
  ...
         96.0   slack (MET)

In place-outline the worst ``clk`` endpoints are the port terms of the
estimator, just ahead of the accumulators, and the first multiplier stage of
the derotator lanes::

  u_estimator.term_i1[18]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  870.1  833.8   36.3 (MET)
  u_estimator.term_q0[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  861.9  824.3   37.6 (MET)
  u_derotator.gen_lane[0].u_multiplier.i_low[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  876.5  837.9   38.7 (MET)

Scan
----

In place-outline the stitch made 16 chains. Chains 0 to 14 hold 828 or 829
``clk`` flip-flops (ten of 828, five of 829) and chain 15 holds the 448
``axi_clk`` flip-flops. Every chain starts and ends west of the SRAM field.
``scan_en`` reaches its 13,013 pins (12,873 flip-flops and 140 clock gates)
through a tree of 892 buffers that the flow's repair built, at most 64 loads
on a net.

CI part
-------

``make ci-place`` ran from synthesis to the equivalence check in 3 min 32 s.
Its last netlist has a starting utilization of 52.16% in the outline derived
for place-outline. The accumulator loop had 74.9 ps of setup and 91.9 ps of
hold slack. The early sign-off passed its five checks (lock, placement, exceptions,
constrained, sdc), and the equivalence check proved the placed netlist equal
to the RTL in functional mode::

  SIGNOFF PARTIAL shawville_cpe (not signed off): 5 passed; not run: design, bench, ...

What was not met or checked
---------------------------

Hold fails with ideal clocks in every run, in ci-place by up to 11.4 ps on
``clk`` (12 endpoints) and 64.8 ps on ``axi_clk`` (154 endpoints). Most of
the ``axi_clk`` endpoints capture inputs or ``clk`` data under the late source
latency of 30 ps. Hold is repaired after the clock tree.

Under ``constraints/flow.sdc``, where ``scan_en`` is free, the repair of
place-setup-repair ended 18.3 ps short on the test-enable pins of scan
flip-flops and clock gates. That path is ``scan_en`` with its 380 ps input
budget and a buffer tree to some 13,000 flip-flops and the clock gates, timed
at 941 ps. The functional mode holds ``scan_en`` at 0 and the shift mode gives
it 4 ns of a 10 ns period, so neither sign-off mode times it this tightly. In
place-outline the same repair started from -110.3 ps on these pins and ended
with 26.0 ps to spare on every path of ``constraints/flow.sdc``.

The repair sizes flip-flops and picks their threshold although the flow bars
the scan cells from new use, so the placed design holds RVT scan flip-flops
(``SDFHx2_ASAP7_75t_R`` above) where synthesis gave LVT ones.

The runs before ci-place used copies of the RTL taken while the units were
still being finished, with 47,877 to 48,815 cells. Timing was not read at the
FF corner, and no clock tree, global route or extraction was run.
