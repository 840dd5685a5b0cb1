ECO stage
=========

``make eco`` runs ``flow/eco.tcl`` on the routed database of the base flow and
then the flow's final report and GDS merge in the ``eco`` variant. Its first
version repaired hold with the general repair command, and judged every end
with the flow's own timer.

Output hold
-----------

On sram-branch the stage found nothing to repair, but the sign-off run on that
layout (stopped after its timing groups, before DRC) failed output hold at
FF::

  fail output_hold/func/FF: -0.012603 ns (at least 0), u_axi_regs.s_axi_rdata[6]$_DFF_P_/QN to s_axi_rdata[6]; 24 of 722 endpoints miss, by 0.1968 ns in all

The flow's timer read +38.9 ps on the same port. Its report gives the path a
reconvergence credit of 74.9 ps between the launching register and the port's
reference register, while sign-off's report gives none::

  flow:      -74.9  161.0   clock reconvergence pessimism
  sign-off:  0.0000 0.2124   clock reconvergence pessimism

Without the credit the whole window of the ``axi_clk`` source latency (-30 ps
early at launch, +30 ps late at the reference) and the uncertainty fall on the
port, and 57 ps of clock-to-output, inverter and port buffer are too little.
The stage now judges output ports with the credit off. Read that way, sram-
branch had 40 output ports under 0, the worst at -36.0 ps.

Per-end buffers
---------------

The stage was tried once on a copy of the routed database with the hold
uncertainty raised from 10 to 16 ps, so that some ends missed. The general
repair then added 2,531 hold buffers for 5 missing ends. It was replaced by
one buffer in front of each end that misses, in up to four rounds::

  eco before: 0 setup misses (worst 0.0 ps), 5 hold misses (worst -1.0 ps)
  eco: 5 hold buffers
  eco: 13 nets to route again

The incremental detailed route ended with no violation, in 6 s all told.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - misses before
     - buffers added
     - nets routed again
     - route violations
     - misses after, new wires unextracted
   * - via-rows
     - 40 hold (worst -37.5 ps)
     - 141
     - 220
     - 0
     - 1 hold (-0.5 ps)
   * - tree-sizing
     - 3 setup (worst -7.0 ps), 40 hold (worst -37.8 ps)
     - 138
     - 178
     - 0
     - 1 hold (-0.6 ps)
   * - core-via-rows
     - 40 hold (worst -38.0 ps)
     - 142
     - 209
     - 0
     - 3 hold (-0.8 ps)

The setup misses of tree-sizing were three ends of ``u_extractor.next_config``
(worst ``next_config[168]``, -7.0 ps), which take the committed map from the
``axi_clk`` side, and the setup repair of the stage mended them. The sign-off
run on tree-sizing, stopped before its DRC finished, passed every slack item
with both modes and corners, output hold included. After the final report's
extraction the layout of record (core-via-rows) reads +22.1 ps of setup at SS
and +6.4 ps of hold at FF in the flow's timer.
