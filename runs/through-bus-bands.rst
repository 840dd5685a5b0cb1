Through-bus stages
==================

In the run ci-place the two stages of the through bus did not stand under
their pins. Their flip-flops were placed near the middle of the core, in the
mid-channel and the vertical channels, as the mean place of each stage shows
(core 243.2 by 243.3 um):

.. list-table::
   :header-rows: 1

   * - flip-flops
     - ci-place, mean y
     - with bands, mean y
   * - first stage (520)
     - 99.2 um
     - 4.0 um
   * - second stage (520)
     - 109.1 um
     - 241.1 um

Cause
-----

Each bit runs from its south pin through the first stage and the second
stage to its north pin, which lies at the same x. Any place of the two
flip-flops on that line gives the same wire length, so the placer had no
reason to keep them at the edges, and the density of the strips pushed them
inward.

Fix
---

``flow/bus_regions.tcl`` runs before global placement. It finds the
flip-flops whose ``D`` is on a ``thru_in`` port and those whose ``QN`` is on a
``thru_out`` port, and gives each group a band 4 um high along the south or
north edge of the core, as wide as the SRAM field. Other cells may use the
bands too. After the fix every first-stage flip-flop lies within 5.7 um in x
of its pin (1.0 um on average). Setup on ``clk`` moved from +14.8 to +13.0 ps
at placement, and the placer's final overflow stayed near 0.1.

The run with the bands, ci-place-bands, was a whole ``make ci-place``. Its RTL
had changed a little in the meantime (48,843 cells against 48,890). The
starting utilization was 52.14%, the accumulator loop had 84.4 ps of setup
and 92.0 ps of hold slack, the early sign-off passed its five checks and the
equivalence check passed.

Not checked: timing of the bus with a clock tree and routed wires, which
comes with the later stages.
