Shawville-CPE floorplan and clocking
====================================

The block is a square core of 243.216 by 243.270 um with the eight SRAMs in a
field of two rows and four columns in its middle. Logic lies in four strips
around the field and in the channels between the SRAMs. The through bus runs
straight from the south edge to the north edge over the field, the equalizer
stream and the configuration enter on the west edge, and the derotated stream
leaves on the east edge.

Outline
-------

The outline is sized for a starting utilization of 52%, counted as the area
of the standard cells of the scan-swapped netlist plus the eight SRAMs, over
the core. The cell area is read from the floorplan database after the scan
swap, before taps, placement and repair add cells.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap (47,628 cells)
     - 8,424.7 um2
   * - SRAMs, 8 x 33.25 x 84 um
     - 22,344.0 um2
   * - core for 52%
     - 59,170.6 um2
   * - core, 4,504 sites of 0.054 um by 901 rows of 0.27 um
     - 243.216 x 243.270 um, 59,167.2 um2
   * - starting utilization
     - 52.00%
   * - height over width
     - 1.0002
   * - die, with 1.08 um (four rows) around the core
     - 245.376 x 245.430 um

The floorplan step removes the buffers of synthesis, which placement builds
anew, and changes no other cell. The cell area moves with the RTL, so the
outline is derived again from the last synthesis before the RTL is frozen and
is fixed from then on.

SRAM field
----------

Each SRAM (``fakeram7_256x256``) has all its pins on one long edge, on M4.
At R0 they are on the west edge, with ``clk``, ``ce_in``, ``we_in`` and
``addr_in`` in the top 5 um, ``wd_in`` in the upper half and ``rd_out`` in the
lower half. The orientations below turn every pin edge to a vertical channel,
and the clock, enable and address pins of both rows to the horizontal
mid-channel, so that ``rd_out`` faces the outer strips.

.. list-table::
   :header-rows: 1

   * - row
     - A
     - B
     - C
     - D
   * - top
     - R180
     - MX
     - R180
     - MX
   * - bottom
     - MY
     - R0
     - MY
     - R0

A and B face a channel of 20 um, and so do C and D. B and C stand back to
back. The rows are 10 um apart. The field is therefore 4 x 33.25 + 2 x 20 =
173.0 um wide and 2 x 84 + 10 = 178.0 um high. The SRAMs of ``u_bank0`` to
``u_bank3`` of the symbol buffer stand in the bottom row and those of
``u_bank4`` to ``u_bank7`` in the top row, each row from A to D.

The field stands 30 um from the east edge of the core and is centred
vertically. This leaves the strips below.

.. list-table::
   :header-rows: 1

   * - strip
     - width
     - contents
   * - west
     - 40.2 um
     - input registers by the ``eq_`` pins, extractor, estimator with both
       accumulators, phase unit, AXI registers, scan chain ends
   * - east
     - 30.0 um
     - derotator lanes, output queue, ``dr_`` port registers
   * - south
     - 32.7 um
     - first stage of the through bus under its pins
   * - north
     - 32.6 um
     - second stage of the through bus under its pins
   * - A-B and C-D channels
     - 20.0 um
     - write-data and read registers of their four SRAMs, first stage of the
       read multiplexer
   * - mid-channel
     - 10.0 um
     - clock, enable and address pins of all eight SRAMs, repeaters

The west strip takes what the field and the east strip leave, because it holds
the most logic. No row lies within 2 um of an SRAM, so the vertical channels
hold 16 um of rows and the mid-channel 6 um. With the pins and SRAMs fixed, the
placer puts each unit next to the pins and SRAM edges that it uses, with one
exception. A through-bus bit costs the same wire wherever its two stages lie
on the straight line between its pins, and the placer put both stages in the
middle of the core. The first stage is therefore held in a band 4 um high
along the south edge of the core and the second stage in one along the north
edge, each as wide as the field. Other cells may share the bands.

The SRAMs are placed on the manufacturing grid with their pins on M4 tracks.

Pins
----

Pins on the west and east edges are on M4, pins on the south and north edges
on M5, each on a track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from south to north or from west to east
     - spread
   * - west
     - ``eq_data``, ``eq_symbol``, ``eq_slot_start``, ``eq_last``,
       ``eq_valid``, ``eq_ready``, then ``rst_n``, ``clk``, ``scan_en``,
       ``axi_clk``, ``axi_rst_n`` at the middle, then the AXI write address,
       write data, write response, read address and read data channels
     - evenly from 4 um above the die's south edge to 4 um below its north
       edge
   * - west
     - ``scan_in[k]`` and ``scan_out[k]`` side by side among the others
     - pair k at (k + 0.5) / 16 of the edge
   * - east
     - ``dr_data``, ``dr_symbol``, ``dr_slot_start``, ``dr_last``, ``dr_ptrs``,
       ``dr_subcarrier``, ``dr_valid``, ``dr_ready``
     - evenly over the height of the field
   * - south
     - ``thru_in_data[0]`` to ``[511]``, ``thru_in_ctrl[0]`` to ``[7]``
     - 0.336 um (7 M5 tracks), centred on the field
   * - north
     - ``thru_out_data``, ``thru_out_ctrl``
     - each bit at the x of the same bit on the south edge

The 520 through-bus pins span 174.7 um, about the width of the field, so each
bit runs straight north over the SRAMs.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps over rows and SRAMs
     - 0.12 um, 0.072 um apart
     - 5.4 um
   * - M8
     - horizontal straps
     - 1.6 um, 2.0 um apart
     - 20 um
   * - M9
     - vertical straps, the block's power pins
     - 1.6 um, 2.0 um apart
     - 20 um

Over each SRAM the M5 straps come from a grid of its own, offset 1 um from the
SRAM's edge, which joins the SRAM's M4 supply stripes to M5 and M5 to M8. The
stacked vias from M5 to M8 have a cut pitch of 0.08 um and those from M8 to M9
of 0.114 um, since the platform's default arrays break the kit's spacing
rules on V6 and V8. The stacks from M5 to M8 have four rows of cuts. A stack
as wide as the M8 strap leaves M6 and M7 pads of 1.6 um, over the deck's
largest width of 640 nm, and over the SRAMs it takes most of the M6 tracks
under each M8 strap, which the read data needs. Signals route on M2 to M7. M8
and M9 carry power only.

Scan
----

After the floorplan every flip-flop (``DFFHQNx1`` to ``x3``) is replaced by
the scan flip-flop of the same size and threshold (``SDFHx1`` to ``x3``) under
the same name, with ``SE`` on ``scan_en``. Synthesis maps every register to a
``DFFHQN`` for this purpose. After global placement the flip-flops are
stitched into 16 chains by place.

* Chain 15 holds every flip-flop on ``axi_clk`` and chains 0 to 14 the
  flip-flops on ``clk``, so no chain mixes clocks.
* Each chain starts on the flip-flop of the west strip nearest its
  ``scan_in`` pin and ends on the one nearest its ``scan_out`` pin.
* Between its ends, chain k (k below 15) takes the k-th of 15 equal bands of
  the remaining ``clk`` flip-flops, sorted from south to north. It runs east
  along the lower half of its band and back west along the upper half. The
  ``clk`` chains differ by one flip-flop at most.
* The scan flip-flops have only an inverted output, so each chain inverts at
  every stage. The port buffer of ``scan_out`` takes the last flip-flop's
  output in place of the RTL's constant.

Once the clock trees are built, each chain is ordered again within its band
so that neighbours share a leaf of the tree. A chain keeps its flip-flops and
its two ends. The flip-flops of one leaf net follow each other, and the leaves
follow the chain's loop through its band, east along the lower half and west
along the upper half, taken at each leaf's centre. A shift path between two
flip-flops of one leaf needs no hold buffer, so the order cut the hold buffers
on shift paths by two thirds (Shawville-CPE run records, closure).

The flow writes each chain's flip-flops in their stitched order to
``scan_chains.txt`` and in their final order to ``scan_order.txt``, both in
its base results folder. The final order is the chain order file of the
hand-off.

Clocks and constraints
----------------------

``clk`` has a period of 941 ps and ``axi_clk`` of 1,882 ps. They are timed
together, with no clock groups and no false path between them. ``axi_clk``
carries a source latency of -30 ps early and +30 ps late at every corner,
which models the offset between the two clocks at the pins (Shawville-CPE
integration notes, Clocks). Setup uncertainty is 30 ps and hold uncertainty 10 ps.
Cells and nets are derated by 5% early and late, and the SRAMs' own delays by
10%, because their Liberty is a typical view only. Every pin of both clock
trees is limited to a slew of 60 ps (``set_max_transition -clock_path``) in
the functional and the shift constraints.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. Port
budgets are counted from the mean clock arrival at the registers, as given in
Shawville-CPE interface, Ports. The scan ports have 380 ps in the functional mode.
``scan_in[15]`` and ``scan_out[15]`` are timed on ``axi_clk``, the other scan
ports on ``clk``.

.. list-table::
   :header-rows: 1

   * - file
     - use
     - ``scan_en``
     - periods
     - port budgets
   * - ``constraints/func.sdc``
     - functional mode
     - 0 by case analysis
     - 941 and 1,882 ps
     - as in Shawville-CPE interface, Ports
   * - ``constraints/shift.sdc``
     - scan shift
     - 1 by case analysis
     - 10 ns for both clocks
     - 4 ns in and out
   * - ``constraints/flow.sdc``
     - synthesis and layout
     - free
     - 941 and 1,882 ps
     - as in the functional mode

The layout closes both modes at once with ``constraints/flow.sdc``: with
``scan_en`` free, the shift paths are timed at the functional periods and get
hold repair too. No constraint file holds a false path or a multicycle path.
The accumulator loop and the through bus carry no exception.

The flow reads ``constraints/flow.sdc`` again once the trees are built, so
that the port budgets refer to the mean clock arrival of the built trees.

Clock trees
-----------

Both trees are built by the layout tool from LVT buffers, with their skew
bounded to 10 ps, and are estimated on M5 wires. Clock nets route on M4 to
M7. Four steps around the tree builder set the structure that the plan asks
for.

* Every clock gate smaller than ``ICGx4`` is sized up to it before the tree is
  built, because each gate drives the root of a subtree.
* The SRAM clock pins are taken off ``clk`` while the tree is built, so that
  the builder does not give the SRAMs a tree of their own.
* After the tree, the ``axi_clk`` root gets buffers until its latency at SS is
  within 15 ps of that of ``clk``. The two clocks are timed together, and the
  ``axi_clk`` tree is otherwise half as deep.
* Each SRAM clock pin gets a buffer beside it, and the four buffers of a
  vertical channel are fed by one buffer in the middle of the mid-channel.
  That buffer is tapped from the inner net of the ``clk`` tree that gives the
  least lead at FF above 45 ps over the flip-flops that launch into the
  SRAMs, with an edge under 50 ps at its input.

* Where a tree buffer's loads see an edge over 50 ps at SS on the placed
  wires, the buffer gets the next larger size, so that the routed edges stay
  under the limit.

In release 1.2 a clock gate (``ICGx4``) stands between each channel net and
each SRAM's own buffer, enabled by that SRAM's access. The west channel
buffer is tapped from ``clknet_3_0__f_clk`` and the east one from
``clknet_3_2__f_clk``, chosen by the same rule with the gates counted, so that
the SRAM branch still leads by more than 45 ps at FF (Shawville-CPE run
records, release 1.2 ECO).

The 1.2 GHz grade is placed anew on this floorplan, with the same die, SRAM
places and orientations, channels, pins, bands and grid, made by the same
scripts. Its tree stage holds each SRAM's clock gate off the ``clk`` net while
the tree is built, then moves it beside the SRAM's own BUFx12f and hangs the
four gates of a channel on one channel buffer. That buffer takes the tap with
the least lead at FF over each SRAM's own launching flip-flops above 50 ps
that also leaves the read registers at least 15 ps of hold at SS and FF: the
west channel from ``clknet_3_2__f_clk``, the east one from
``clknet_3_3__f_clk`` (Shawville-CPE run records, release 1.3).

The lead covers the SRAMs' 50 ps hold with the uncertainty and the derates, so
that no hold buffer is needed on the 2,128 SRAM inputs. In releases 1.0 to
1.3 the tree stage's repair still put hold buffers on registers ahead of the
inverters in front of some inputs (259 in releases 1.0 to 1.2, 12 in release
1.3), which the count of buffers in series did not see. It also gives the read
data as much time again. Setup and hold are then repaired at SS and FF with a
hold margin of 15 ps. Flat timing of the block inside its top reads hold some
4 to 6 ps worse than the block alone, so the block is closed with at least
10 ps of hold at sign-off.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
   * - port registers (input, output, both through-bus stages, chain ends)
     - within 30 ps of the mean arrival, at SS and FF
   * - SRAM clock lead over the launching flip-flops
     - at least 45 ps at FF, about 80 ps at SS
   * - slew at every clock-tree pin
     - under 60 ps at SS

Routing
-------

Signals route on M2 to M7. Global routing holds back 25% of each layer for
detailed routing, and 15% of M6, which carries no straps. ASAP7 has no
antenna rules, so the antenna repair finds nothing. Fill cells and decaps
take the free sites after detailed routing. No metal fill is inserted.

The repairs repeat the long wires between the two through-bus stages with
pairs of inverters. After the last repair at global route, each of these
inverters is replaced by the buffer of the nearest drive, so that nothing but
buffers stands in the bus. For
the drop analysis of the final report M8 and M9 get the resistance of the
extraction rules, which the platform leaves out.

ECO stage
---------

``flow/eco.tcl`` reads the routed database with its extracted parasitics at
both corners and the constraints of the layout. Where setup or hold still
misses, it takes out the fill and puts one buffer in front of each end that
has less than 12 ps of hold, in rounds until none has, then repairs setup, legalizes,
removes the wires of every net whose pins changed or moved, and routes those
nets again incrementally before the fill goes back. Output ports are judged
for hold without the reconvergence credit between the port's reference
register and the launching register, because sign-off gives none there and
the 60 ps window of the ``axi_clk`` source latency then falls on the port.
Where nothing misses, the database passes unchanged.

The router ends each M4 wire on an SRAM pin at the pin's inner edge. The pin
is 24 nm deep, and the macro's own M4 begins 24 nm beyond it, where the
kit's deck asks for 40 nm between line ends (M4.S.2). The ECO stage therefore
moves the end point of each such wire towards the macro's edge, so that the
wire overlaps the pin by 6 nm and stands 42 nm off the macro's metal
(``flow/sram_pin_ends.tcl``). Its result, in the ``eco`` variant of the flow,
is the layout of record.

.. image:: layout.png

The picture shows the layout of record without wires, supply nets and fill:
the eight SRAMs with their orientation, the placed cells in grey, the strips
and channels, and both through-bus stages in their bands. The pins are far
below a pixel wide, so each pin group is drawn as a ruler from its first pin
to its last. It is drawn by ``make picture`` with ``flow/layout_image.tcl``.

.. image:: placement.png

The second picture colours each cell by unit. Registers, clock gates and
SRAMs keep their hierarchical names after synthesis. Every other cell takes
the unit that most of its assigned neighbours have, in waves outward from the
named cells over nets of up to 24 pins, since wider nets (clock roots,
resets, ``scan_en``) would pull cells towards the largest unit. On the
closure run 13,065 of the 63,196 cells are named, 50,097 take their unit from
their nets in 14 waves, and 34 (0.05%) keep none. It is drawn by ``make
picture-placement`` with ``flow/placement_image.tcl``.

Hand-off views
--------------

``make handoff`` collects the views under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``shawville_cpe.gds``
     - layout with the cells merged
   * - ``shawville_cpe.lef``
     - abstract, with every used layer blocked over the die
   * - ``shawville_cpe_ss.lib``, ``shawville_cpe_ff.lib``
     - timing models of the functional mode at SS and FF
   * - ``shawville_cpe.v``, ``shawville_cpe.spef``
     - final netlist and its extracted parasitics
   * - ``shawville_cpe_func.sdc``, ``shawville_cpe_shift.sdc``
     - constraints of both modes as the timer resolved them on the layout

Each timing model is written in a session of its own with only its corner
loaded. The constraints for the models leave out ``set_driving_cell``,
because the driver's delay would otherwise be counted into every arc.


Tall derivative
---------------

The tall derivative of release 1.4 puts release 1.2's netlist into a slot
1.25 times as tall as it is wide. The SRAM field of release 1.0 is kept as it
stands, the strips around it take a new shape, and spare groups are placed
over the strips and channels for a later fix in metal. Its settings are
``flow/tall/config.mk``, which includes release 1.0's, and its layout of
record is the run ``tall_eco`` (Shawville-CPE run records, release 1.4).

Outline
~~~~~~~

The core keeps release 1.0's area of 59,167 um2 at a height over width of
1.25. That asks for a width of about 217.56 um, which is 4,029 sites of
0.054 um (217.566 um). A height of 1.25 times that width is 271.96 um, so the
core takes 1,007 rows of 0.27 um (271.890 um), the most that stay within 1.25.
A 1,008th row would give 1.2509. The die adds four rows (1.08 um) around the
core, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core, 4,029 sites by 1,007 rows
     - 217.566 x 271.890 um, 59,154.0 um2
   * - die
     - 219.726 x 274.050 um
   * - height over width, core and die
     - 1.2497 and 1.2472
   * - standard cells after the scan swap
     - 8,512.7 um2
   * - spare groups, 74 of 14 cells (1,036 cells)
     - 143.5 um2
   * - SRAMs
     - 22,344.0 um2
   * - starting utilization without and with the spares
     - 52.16% and 52.41%

The netlist is release 1.2's synthesis, so the cell area is the one that the
released outline was sized for. The spares add 0.24 points, and the start
stays within the floorplan check's one point of 52%.

Strips
~~~~~~

The SRAMs' pins cannot be turned by 90 degrees, so the field keeps release
1.0's two rows of four, its orientations and channels, and its size of 173.0 by
178.0 um. In the narrower core it leaves 44.566 um of width for the west and
east strips together, and 93.890 um of height for the south and north strips.

* The derotator lanes, the output queue and the ``dr_`` port registers fill
  release 1.0's east strip of 30.0 um, so the east strip keeps about that
  width.
* The west strip takes the rest of the width, 44.566 less 30.0 um, rounded to
  14.6 um, which leaves the east strip 29.966 um. It holds the logic that must
  lie by the west pins: the ``eq_`` input registers, the extractor's head and
  the scan chain ends.
* The south strip needs room only for the first through-bus stage in its 4 um
  band under the pins and for repeaters, so it is cut to 20.0 um.
* The north strip takes the rest of the height, 73.89 um. The plan put the
  estimator at its west end, the phase unit east of it, the AXI registers and
  the second through-bus stage in its band along the north edge.

Two settings place the field from the core's south-west corner,
``TALL_WEST_STRIP`` (14.6 um) and ``TALL_SOUTH_STRIP`` (20.0 um), and the east
and north strips take what is left. The field's south-west corner lies at
x 15.680 and y 21.080 um of the die. The macro placer puts the bottom row
0.04 um higher, at y 21.120 um, on its grid, and the top row at y 115.080 um,
so the south strip is 20.04 um and the mid-channel 9.96 um.

.. list-table::
   :header-rows: 1

   * - strip
     - size
     - contents on the placed design
   * - west
     - 14.600 um
     - ``eq_`` input registers and the extractor's head by their pins, the
       estimator with both accumulators between y 90 and 152 um, scan chain
       ends
   * - east
     - 29.966 um
     - derotator lanes, output queue, ``dr_`` port registers
   * - south
     - 20.040 um
     - first through-bus stage in its band, repeaters
   * - north
     - 73.890 um
     - AXI registers, core status and the extractor's tail in the north-west
       corner by the ``s_axi_`` pins, the phase unit over the west half, the
       derotator's first stages at the east end, the second through-bus stage
       in its band
   * - A-B and C-D channels
     - 20.0 um
     - write-data and read registers of their SRAMs, first stage of the read
       multiplexer
   * - mid-channel
     - 9.96 um
     - clock, enable and address pins of all eight SRAMs, repeaters

The placer put the estimator into the west strip, not into the north strip as
planned: its 112 accumulator flip-flops lie between x 1.2 and 11.9 um and
y 134 and 153 um, beside the north end of the ``eq_`` pins (up to y 150.4 um)
and the clock pins. The west strip still had room and routes (on the placed
design its cells cover about a third of its area, and no gcell of it is over
capacity at global route), and the accumulator loop kept +76.4 ps of setup at
SS with 9.7 ps of wire. The plan's fallback, which moves the field east, was
therefore not needed. It was laid out afterwards through the global route as
a trial, with a west strip of 30.0 um and an east strip of 14.566 um (``make
tall-trial-east``): its placed setup at SS was better (+37.4 ps against
+26.7 ps), but the derotator split around the field's east column, and its
global route left 35 gcell edges over capacity against 4, in the A-B channel
and over the two middle columns of SRAMs, so the first floorplan stays. The
run record (Release 1.4: the tall derivative, Trial: the field moved east)
gives its figures and pictures.

.. image:: tall-placement.png

The placement picture colours each cell by unit as in release 1.0 (13,090
cells named after synthesis, 43,225 assigned by their nets in 7 waves, 44
unassigned). It is drawn by ``make picture-tall-placement``.

Pins and grid
~~~~~~~~~~~~~

Pins keep release 1.2's sides and order, and ``flow/pins.tcl`` spreads them by
the same rules over the new edges: the west pins from 4 um above the die's
south edge to 4 um below its north edge with the scan pairs among them, the
``dr_`` pins over the height of the field, and the through-bus pins at 0.336 um
centred on the field, each ``thru_out`` pin at the x of its ``thru_in`` pin.
The positions are tabled in Shawville-CPE integration notes, Release 1.4.
``flow/pdn.tcl`` builds release 1.0's grid from the new outline, with 11
``VDD`` and 11 ``VSS`` straps on M9 at 20 um.

Clock
~~~~~

The tree stage is release 1.3's, with each SRAM's gate beside the BUFx12f that
drives the SRAM's clock pin and the four gates of a channel on one channel
buffer. The tap rule also asks for 20 ps of hold at FF on the SRAM inputs,
because the least lead alone left some of them under the repair's margin. The
west channel buffer is tapped from ``clknet_3_5__f_clk`` and the east one from
``clknet_2_3_0_clk``. The ``clk`` pin lies at y 152.316 um on the west edge.
The north-east corner is 251 um from it in a straight line, against 269 um in
release 1.0, and the port registers on all four edges arrive within 13.8 ps of
their clock's mean at SS (``port_skew`` check).

Spare groups
~~~~~~~~~~~~

Each of the 74 groups holds 14 LVT cells, 143.5 um2 in all. The mix is what a
late fix in this design most often needs.

.. list-table::
   :header-rows: 1

   * - cells
     - use in a fix
   * - 2 ``NAND2x2``, 2 ``NOR2x1``, 2 ``INVx2``
     - gating or inverting a control
   * - ``AOI21x1``, ``OAI21x1``
     - a gate with a qualifier, or the reset term of a register
   * - ``XOR2x2``
     - a parity or compare bit
   * - 2 ``SDFHx1``
     - a register, with its reset made in logic as in the design's other
       registers
   * - ``BUFx4f``, ``BUFx2``
     - a buffer for a long net, or for a short path that misses hold
   * - ``TIELOx1``
     - holds every input of the group low

The flip-flops are ``SDFHx1``, the scan flip-flop that the registers of the
design use, since the scan stitch takes no other cell and the kit's only
flip-flop with a reset pin has no scan pins (design review ER-16). Their ``D``
is tied, ``SE`` is on ``scan_en`` and ``CLK`` joins ``clk`` before the tree is
built, so that they are ordinary sinks of the ungated tree (ER-15). The stitch
takes them into chains 0 to 14 like every other flip-flop. The gates and the
tie cells are dont_touch, the flip-flops are not, because the tree builder
stops at a dont_touch flip-flop. Every output is open.

The groups are placed after global placement, ahead of the scan stitch, and
detailed placement legalizes them with the rest. Each region is cut into the
fewest cells of at most ``TALL_SPARE_PITCH`` (28 um) a side, and a group
stands in two rows at each cell's centre. The corner of such a cell lies
19.8 um from its centre, within the spare check's 20 um.

.. list-table::
   :header-rows: 1

   * - region
     - grid
     - groups
   * - south strip
     - 8 x 1
     - ``spare_g00`` to ``g07``
   * - north strip
     - 8 x 3
     - ``g08`` to ``g31``
   * - west strip
     - 1 x 7
     - ``g32`` to ``g38``
   * - east strip
     - 2 x 7
     - ``g39`` to ``g52``
   * - A-B channel
     - 1 x 7
     - ``g53`` to ``g59``
   * - C-D channel
     - 1 x 7
     - ``g60`` to ``g66``
   * - mid-channel over column A, over B and C, over D
     - 2, 3 and 2 x 1
     - ``g67`` to ``g68``, ``g69`` to ``g71``, ``g72`` to ``g73``

On the layout of record the farthest of the 66,766 logic cells from its
nearest group is an input buffer at x 1.32 and y 226.40 um, 19.58 um from
``spare_g09`` (``make checks-tall``).

.. image:: tall-spares.png

The map numbers each group at its centre over the placed cells. It is drawn by
``make picture-tall-spares`` from the final DEF.
