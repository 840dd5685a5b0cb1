Clock trees
===========

These runs took the placed design through ``make final`` with the clock
stage of ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``, then global
and detailed routing, fill and extraction. Each changed the tree and kept
the rest. Hold counts are the endpoints that missed hold at the fast corner
before repair, and the buffers that the repair after the tree added. Slacks
of the layouts that reached extraction were read with
``flow/report_final.tcl`` on the extracted SPEF, one corner a session.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clk latency at SS
     - hold misses, buffers
     - SRAM lead, FF / SS
     - result
   * - cts-rvt
     - RVT buffers, one SRAM buffer a channel
     - 390 to 412 ps
     - 2,685, 6,292
     - 66.8 / 124.3 ps
     - routed, clock slew 129 ps at the SRAM buffers
   * - cts-rvt-deep
     - the same after the scan-out buffers and a new placement
     - 457 to 480 ps
     - 4,044, 12,857 (limit)
     - 106.4 / 194.8 ps (east)
     - setup -124.5 ps, hold -75.5 ps after the tree
   * - axi-balanced
     - ``axi_clk`` root delayed by 16 buffers
     - 452 to 462 ps
     - 4,018, 11,360
     - as above
     - met, with the buffers near their limit
   * - lvt-tree
     - LVT buffers
     - 304 to 317 ps
     - 2,318, 6,164
     - 51.9 / 88.7 ps
     - met, clock slew 64.5 ps at 13 pins
   * - icg4
     - clock gates at size 4
     - 335 ps
     - 1,815, 5,228
     - 62.5 / 103.5 ps (east)
     - met, clock slew 72.3 ps at one SRAM buffer input
   * - sram-branch
     - a channel buffer ahead of the SRAM buffers, input edge under 50 ps
     - 335 ps
     - 1,713, 5,320
     - 78.0 / 127.3 ps
     - met, all project checks pass
   * - bus-buffers
     - the same, on the later grid and bus
     - 337 ps
     - as above
     - 54.8 / 91.3 ps
     - met, clock slew 61.5 ps at two buffer inputs
   * - tree-sizing
     - tree buffers whose loads see over 50 ps at SS sized up (6 of them)
     - 337 ps
     - as above
     - 56.0 / 92.6 ps
     - met, all project checks pass

Cause
-----

In cts-rvt-deep the clk tree was built from RVT buffers and took 460 ps at
SS, while the ``axi_clk`` tree took 200 ps. The two clocks are timed together,
so every transfer from ``u_axi_regs`` into the core missed hold by up to
258 ps, and the 5% derates on 460 ps of unshared tree took some 50 ps of hold
from every input port path, for instance::

  thru_in_data[100] (in)                          439.6
  u_through_bus.first[100]$_DFF_P_/D               470.7
  library hold time                                 8.3   523.8
  -53.1   slack (VIOLATED)

The SRAM branch was chosen for the least lead at SS, which left 195 ps at SS
on the east banks, and their read registers then missed hold as well. The
hold repair stopped at its buffer limit (RSZ-0508).

Fix
---

* The tree is built from LVT buffers only, which takes the clk latency from
  460 to about 310 ps.
* ``cts_finish.tcl`` delays the ``axi_clk`` root with buffers until its
  latency is within 15 ps of that of clk (8 to 10 buffers).
* The SRAM branch is chosen for the least lead at FF above 45 ps, from a
  tree net whose edge at the new channel buffer stays under 50 ps.
* Every clock gate is sized up to ``ICGx4`` before the tree, because the small
  ones left edges of 60 to 74 ps in the subtrees behind them at SS.
* In bus-buffers a net of 117 um behind a clock gate, driven by a
  ``BUFx12f``, reached 61.5 ps at its far end once routed. Each tree buffer
  whose loads see more than 50 ps on the placed wires now gets the next larger
  size, which took the worst tree pin to 57.0 ps in tree-sizing.

In sram-branch the channels are fed from ``clknet_3_0_0_clk`` (west, lead
61.0 ps at FF and 99.1 ps at SS) and ``clknet_2_2__f_clk`` (east, 83.8 and
137.8 ps), by the tree builder's estimate. On the extracted layout the mean
lead over the eight SRAMs is 78.0 ps at FF, where the worst hold at an SRAM
input is +40.6 ps (``u_bank5`` ``addr_in[0]``). No SRAM input has a buffer
in series in front of it, so the lead spares every hold buffer there.

Figures of sram-branch
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk setup, worst
     - +18.6 ps
     - +284.3 ps
   * - clk hold, worst
     - +25.0 ps
     - +5.8 ps
   * - ``axi_clk`` setup, worst
     - +453.9 ps
     - +661.6 ps
   * - ``axi_clk`` hold, worst
     - +30.6 ps
     - +5.5 ps
   * - accumulator loop, setup and hold
     - +88.2, +94.2 ps
     - +467.6, +39.8 ps
   * - port registers, worst from the mean
     - 17.3 ps
     - 13.1 ps
   * - clock-tree pin slew, worst
     - 54.2 ps
     - 44.5 ps

The shift mode has the same hold slacks. The final netlist holds 7,736 hold
buffers, 5,320 of them from the repair after the tree and the rest from the
repair at global route.

Not checked here
----------------

The port skew and clock slew figures come from the project's checks on the
flow's own extraction, not from the sign-off run. The tree's skew inside
gated branches was not read apart from the port registers.
