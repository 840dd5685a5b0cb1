First full pass
===============

The first layout that reached GDS (cts-rvt in the clock-tree record) went
through the whole sign-off command and the project's own checks. The sign-off
run was stopped after 41 minutes, while its DRC and mutant checks were still
running, so that a second run on the next layout had the machine to itself.
Every other group had finished.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - result
   * - structure
     - constant outputs, unread inputs
     - fail
   * - electrical
     - a buffer at each switching port
     - fail
   * - slack
     - output hold at FF, both modes
     - fail
   * - crossings
     - transfers between ``axi_clk`` and ``clk``
     - fail
   * - drc, mutants
     - not finished
     - not judged
   * - lock, size, placement, design, grid, lvs, equiv, macros, parasitics,
       corners, power, bench, coverage, rtl, exceptions, constrained, clocks,
       sdc, routing, ir, gatesim
     - all their items
     - pass

The failing lines::

  FAIL  structure    4 of 6 items passed, 47 s
        fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  FAIL  electrical   12 of 13 items passed, 483 s
        fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 10 more
  FAIL  slack        34 of 36 items passed, 485 s
        fail output_hold/func/FF: -0.01639 ns (at least 0), u_axi_regs.s_axi_rdata[21]$_DFF_P_/QN to scan_out[15]; 18 of 722 endpoints miss, by 0.07441 ns in all
        fail output_hold/shift/FF: -0.01639 ns (at least 0), u_axi_regs.s_axi_rdata[21]$_DFF_P_/QN to scan_out[15]; 18 of 722 endpoints miss, by 0.07441 ns in all
  FAIL  crossings    1 of 2 items passed, 681 s
        fail unlisted/func: 496 crossings with no [[crossing]] entry: axi_reset_n (axi_clk) to u_core_status.u_symbol_gate.u_icg.ENA (clk), ...

The static drop was 0.96% on VDD and 0.89% on VSS, fed over the twelve M9
pin shapes of each net.

Own checks
----------

All passed but the clock slew::

  CHECK port_skew PASS SS clk 19.9 ps over 1483, axi_clk 3.7 ps over 96; FF clk 14.4 ps over 1483, axi_clk 3.2 ps over 96
  CHECK acc_loop_slack PASS SS setup +90.4 ps, hold +38.0 ps; FF setup +470.7 ps, hold +12.6 ps
  CHECK clock_slew FAIL SS/func worst 129.2 ps at sram_clock_east14161/Y over 14655 pins, limit 60.0 ps; ...

Thirty-one tree pins were over 60 ps at SS: the two SRAM clock buffers and
the eight SRAM clock pins behind them (102 to 129 ps), and 21 buffer inputs
behind clock gates (60 to 74 ps).

Diagnosis and what followed
---------------------------

* Bit 0 of both AXI responses is always 0, because the slave answers only
  OKAY or SLVERR, and address bits 1 and 0 are not read, because the
  registers are words. Both are listed under ``[[allow]]`` in
  ``signoff/shawville_cpe.toml`` with that reason.
* The two clocks are one clock divided by two outside the block and are
  timed together. The configuration now says so (``related_clocks``), which
  is what the check asked for.
* The scan stitch connected the last flip-flop of each chain straight to its
  ``scan_out`` port, on a net that also fed the flip-flop's functional loads.
  Each ``scan_out`` now gets a buffer of its own in ``flow/scan_stitch.tcl``.
  The same ports carried the hold misses at FF, where the only delay between
  the last flip-flop and the port was the wire.
* The SRAM clock branch and the clock gates were rebuilt, as the clock-tree
  record describes.

Figures of this layout: setup +3.8 ps at SS, hold -5.6 ps at FF on
``scan_out[6]`` by the flow's extraction, 43 tracks of overflow at global
route, no detailed-route violation, 32,672 um2 of design area. The later
sign-off runs and the layout of record are described in the records of the
clock trees, the ECO stage and the layout of record.
