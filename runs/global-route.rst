Global route overflow
=====================

The first routed layout (cts-rvt in the clock-tree record) left overflow on
M6 after global routing, although detailed routing then finished with no
violation::

  [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
  M6             1084552        231354           21.33%             2 /  0 / 55

The overflowing edges lie over the SRAMs, within 12 um of their pin edges, in
the lower half of the bottom row and the upper half of the top row where the
``rd_out`` pins are. Their nets run from an SRAM's ``rd_out`` pin to a read
register in the other vertical channel, for instance::

  _013537_: u_bank3.u_sram/rd_out[135] at (181.1, 53.2)  u_bank3.read_data[135] at (90.1, 42.8)
  _013985_: u_bank0.u_sram/rd_out[71] at (74.5, 44.0)    u_bank0.read_data[71] at (166.5, 43.9)

So the read data of each bank crosses the field on M6 before it reaches its
register. Each gcell on these edges also holds a stack of vias from the
SRAM grid's M5 straps to M8, which takes most of its M6 tracks (capacity 1 to
4 of 7).

Tries
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after repair
     - worst setup after the tree
     - result
   * - cts-rvt
     - none (M2 to M7 held back by 25%)
     - 43 tracks on 40 edges
     - +3.5 ps
     - routed with no violation
   * - bank-regions
     - each bank's registers held in the channel that its pins face
     - 2,270 tracks
     - -64.1 ps
     - dropped
   * - m6-capacity
     - M6 held back by 15%
     - 18 tracks on 18 edges
     - +3.5 ps
     - kept
   * - sram-branch
     - the later clock stage, same routing settings
     - 22 tracks on 22 edges
     - +21.6 ps
     - routed with no violation
   * - via-rows
     - vias from M5 to M8 over the SRAMs cut to four rows
     - 3 tracks on 3 edges
     - +21.8 ps
     - kept, routed with no violation
   * - strap-offset
     - the SRAM grid's M5 straps 2.7 um from the SRAM edge, not 1.0
     - 7 tracks on 7 edges
     - +4.6 ps
     - dropped

The regions of bank-regions kept the read registers beside their SRAMs, but
the read multiplexer behind them joins all eight banks bit by bit, so the
crossing moved to the mid-channel. Overflow rose on every layer and the
placement lost 64 ps. The regions were taken out again.

M6 carries no supply straps in this grid, only the vias between M5 and M8, so
``flow/route_layers.tcl`` holds back 15% of it instead of 25%. The router
takes no value below 15% for this layer (it reported 15% when given 10%).

Each via stack from an SRAM strap to an M8 strap filled the M8 strap's width
of 1.6 um with cuts, and so blocked some 25 M6 tracks at every crossing.
``flow/pdn.tcl`` now gives these stacks four rows of cuts. Moving the straps
away from the pin edges instead (strap-offset) brought the overflow back up
and was reverted.

What is left
------------

via-rows left 3 gcell edges over their adjusted capacity by one track each,
two on M6 at the pin edge of ``u_bank1`` and ``u_bank5`` and one on M2 in a
vertical channel, all with free tracks. The layout of record (core-via-rows,
whose grid also changed in the strips) left 4::

  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Detailed routing finished those nets with no violation, and the sign-off
routing and DRC checks passed. The requirement of no overflow at global route
is not met by these four tracks.

The closure run (Shawville-CPE run records, closure), with its higher hold
margin and the chains ordered by clock-tree leaf, left 7::

  [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

Congestion map
--------------

.. image:: ../doc/congestion.png

The map shows the global route of the closure run, read from the router's
own database after global routing (``make picture-congestion``). Each gcell is
coloured by its worst layer of M2 to M7, as the demand of the nets over the
tracks that obstructions and the held-back share leave free. The free tracks
come from a second route of the same database with every net skipped. The
SRAMs are outlined, and the seven gcells over capacity are boxed with their
layer: six on M6, three at the pin edge of ``u_bank1`` (x 94 to 95 um, y 36
to 45 um), one at that of ``u_bank5`` (y 205 um) and two over the
mid-channel (x 141 um), and one on M3 in the C-D channel (x 168 um, y 120 um).
Each is one track over. The two vertical
channels and the read-data band over columns B and C run at 80 to 100%.

Trial of the M6 and M3 adjustments
----------------------------------

Since the boxed edges lie on M6 and M3, the first global route of the
``closure`` clock-tree database was repeated with other adjustments for these
two layers (``make trial-global-route GRT_TRIAL_M6=... GRT_TRIAL_M3=...``,
``flow/grt_trial.tcl``; one route each, with no repair or bus buffers after
it, so the counts are those of the flow's first route, not of the final one).

.. list-table::
   :header-rows: 1

   * - M6, M3
     - edges over the adjusted capacity
     - tightest area, of what detailed routing can fill
     - die above 100%
     - wire length
   * - 0.15, 0.25 (the flow's)
     - 10, each with free tracks
     - 106%
     - 0.2%
     - 830,529 um
   * - 0.10, 0.25
     - 0
     - 117%
     - 0.8%
     - 830,016 um
   * - 0.10, 0.20
     - 0
     - 117%
     - 0.9%
     - 829,852 um

Holding back fewer M6 tracks clears the count, but the router then puts more
wire onto M6 beside the SRAM pin edges (the tightest area moves to the edge of
``u_bank1`` at x 95 um or to x 157 um), and its own estimate of what detailed
routing can fill is exceeded on four times as much of the die. The edges over
at 0.15 all keep free tracks, and detailed routing of that route ends with no
violation, so the flow keeps 0.15 and 0.25. The trial was not carried on to
detailed routing.
