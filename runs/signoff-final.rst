Sign-off of record
==================

After the run with ``--record`` wrote ``runs/signoff.csv``, its only failure
was the pending row for that record, under which nothing failed any more. The
row was removed, and the whole sign-off command was run again on the same
layout (core-via-rows, ``build/signoff/final``)::

  PASS  mutants      2 of 2 items passed, 281 s
  PASS  drc          3 of 3 items passed, 715 s
  PASS  slack        36 of 36 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shawville_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout, from ``tools/checks.mk``::

  CHECK floorplan PASS utilization 52.14%, aspect 1.0002, 8 SRAMs, 16 chains of 829 to 830 flip-flops
  CHECK through_bus PASS 520 of 520 bits pass through two flip-flops with buffers only
  CHECK slvt_share PASS 0.00% SLVT of 66434 cells
  CHECK port_skew PASS SS clk 17.1 ps over 1482, axi_clk 3.9 ps over 96; FF clk 12.3 ps over 1482, axi_clk 2.5 ps over 96
  CHECK acc_loop_slack PASS SS setup +59.7 ps, hold +41.7 ps; FF setup +458.5 ps, hold +14.8 ps
  CHECK clock_slew PASS SS/func worst 56.5 ps at clkbuf_leaf_5__014503_/A over 15399 pins, limit 60.0 ps; ...
  CHECK scan_flush PASS chains 16 chains of 448 to 830 flip-flops; simulation 16 chains shifted, 1536 bits compared
  CHECK fourstate PASS 12 controls known for 389 cycles from reset

What was not done: both runs read the layout that the flow had built in earlier
steps. ``make signoff`` has not yet been run from a clean checkout in one go.
Since then the scan stitch connects the supplies of its port buffers, which
the later stages did before. A rebuild redoes placement for that change, and
its result has not been signed off.
