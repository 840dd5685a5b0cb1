Integration notes
=================

Shawville-CPE is delivered as a hard macro with its GDS, LEF, final netlist,
SPEF, SDC, and timing views at SS and FF. The baseband top places eight copies,
one per component carrier, between the downlink precoder (south) and the
fronthaul block (north).

Clocks
------

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) are synchronous. The top divides
``axi_clk`` from ``clk`` and must deliver its rising edges within 30 ps of every
other rising edge of ``clk`` at the block's pins, at every corner. The block's
SDC models this window as a source latency of -30 ps to +30 ps on ``axi_clk``,
and the block's hold and setup on every path between the two clocks are closed
inside that window only. A top that cannot hold the window must not use this
macro unchanged.

Port budgets count from the mean clock arrival at the block's registers. The
timing views are written from an SDC without the driving cells, one corner per
session.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n`` (middle), ``eq_*``,
       ``s_axi_*``, ``scan_*``
   * - east
     - ``dr_*``
   * - south
     - ``thru_in_data``, ``thru_in_ctrl``
   * - north
     - ``thru_out_data``, ``thru_out_ctrl``

Through bus
-----------

The precoder's antenna-sample bus (512 data bits and 8 control bits) enters at
the south edge and leaves at the north edge exactly two ``clk`` cycles later,
unchanged. Each north pin lies straight above its south pin. The bus has no
reset, so its output is unknown until two clock edges after the clock starts.
Its control bits are not decoded. The input budget is 510 ps and the output
budget 470 ps, both from the mean clock arrival.

Resets
------

Both resets are synchronous, active low, and must be held for at least two
cycles of their own clock. The top may release them in any order.

Power
-----

The supplies ``VDD`` and ``VSS`` are reached on the M9 straps, which are the
block's power pins. Signals use M2 to M7, and M8 and M9 carry power only. The
static drop limit of 3% per rail is the block's share. The top's own drop
comes on top of it, so the top must budget the rest of its limit for its grid.
