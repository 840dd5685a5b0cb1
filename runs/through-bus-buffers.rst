Buffers only in the through bus
===============================

The project's through-bus check passed on the synthesized netlist in every
run, but when it was first given a routed netlist (via-rows, after the ECO
stage) it failed::

  fail: thru_data[0] between u_through_bus.first\[0\]$_DFF_P_ and u_through_bus.second\[0\]$_DFF_P_: passes rebuffer1467 (INVx1_ASAP7_75t_R), rebuffer1468 (INVx3_ASAP7_75t_R), rebuffer1469 (INVx2_ASAP7_75t_R), rebuffer1470 (INVx2_ASAP7_75t_R)
  CHECK through_bus FAIL 306 of 520 bits pass through two flip-flops with buffers only

Cause
-----

Each bit runs some 230 um over the SRAM field from its first stage at the
south edge to its second stage at the north edge. The repairs after the tree
and at global route repeat such wires, and they chose pairs of inverters for
214 of the 520 bits. The function of each bit is unchanged, but the bus must
hold buffers only.

Fix
---

Marking the bus nets untouchable was not an option, because the scan stitch
puts the next flip-flop's scan input on each first-stage output, and those
inputs need hold buffers. ``flow/bus_buffers.tcl`` runs after the last repair
at global route instead. It follows each bit from its first-stage flip-flop
through buffers and inverters, checks that the inverters come in pairs, and
gives each of them the master of the buffer of the nearest drive. The changed
cells are legalized and their nets routed again incrementally before
detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - bits with buffers only
     - inverters replaced
     - setup at SS
     - hold at FF
   * - via-rows
     - 306 of 520
     -
     - +6.3 ps
     - +4.2 ps
   * - bus-buffers
     - 520 of 520
     - 518
     - +5.7 ps
     - +3.6 ps

The slacks are read on the extracted layout after the ECO stage. In
bus-buffers one clock-tree pin reached 61.5 ps at SS, which the next run
(tree-sizing) mended, as the clock-tree record describes. There 544 inverters
were replaced and the check passed again on the final netlist.
