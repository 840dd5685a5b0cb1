Release 1.4: the tall derivative
================================

The derivative is release 1.2's function at release 1.2's clocks, laid out
anew in a die of 219.726 by 274.050 um with 74 spare groups. ``make tall``
copies the released sources, applies release 1.1's and release 1.2's patches,
synthesizes the copy for 941 ps with release 1.0's script
(``build/tall/synth``) and runs the flow variant ``tall`` and its ECO stage
``tall_eco`` into ``build/flow/results/asap7/shawville_cpe/``. No RTL patch of
its own was needed. The figures below come from the runs and reports named
with them, all made in the working checkout on this machine. The layout of
record is ``tall_eco`` with the final DEF SHA-256 ``5f5608bdf01d...``, made by
the ECO stage in two rounds. It replaces an earlier layout of record
(``72b4a876eb13...``), and its sign-off record replaces that of commit
``fc692cd`` (see ECO stage and Sign-off).

Constraints
-----------

The layout reads release 1.0's ``constraints/flow.sdc``, and sign-off's modes
are release 1.0's ``constraints/func.sdc`` and ``constraints/shift.sdc``. They
differ in one way only.

.. list-table::
   :header-rows: 1

   * - constraint
     - layout
     - sign-off
     - reason
   * - ``scan_en`` held by case analysis
     - no, timed on ``clk`` with its budget of 380 ps
     - 0 in ``func``, 1 in ``shift``
     - the layout times and repairs the ``scan_en`` tree and the shift paths,
       which both modes at sign-off hold still

Release 1.3's multicycle from ``scan_en`` is not used. Release 1.2's
integration notes let the top change ``scan_en`` at the functional clock within
its budget, and the derivative keeps that contract (design review ER-17). Its
``scan_en`` paths are reported under Scan enable below.

Synthesis
---------

.. list-table:: Synthesis (``make tall-synth``) and floorplan check (``make checks-tall``)
   :header-rows: 1

   * - figure
     - derivative
   * - cells
     - 48,839
   * - registers
     - 12,913
   * - standard-cell area before scan
     - 7,269.3 um2
   * - standard-cell area after the scan swap
     - 8,512.7 um2
   * - spare groups (74 of 14 cells)
     - 143.5 um2
   * - starting utilization of the core (59,154.0 um2), without and with spares
     - 52.16% and 52.41%

The netlist has the SHA-256 of release 1.2's synthesis (``1336307941ac...``),
since the patched RTL, the script, the constraints and ``LANES`` are the same.

Floorplan
---------

One floorplan was tried, and it was kept: the field of release 1.0 placed from
the core's south-west corner by a west strip of 14.6 um and a south strip of
20.0 um, which leaves an east strip of 29.966 um and a north strip of
73.890 um (Shawville-CPE floorplan and clocking, Tall derivative). The macro
placer put the bottom row of SRAMs 0.04 um higher, so the floorplan check
measures the south strip at 20.040 um.

``make place-timing-tall`` reads the placed design with the layout's
constraints (``flow/g1200/report_classes.tcl``). The clocks are ideal before
the tree, and wires are estimated from placement. Hold at this stage is not
a figure of the layout, since no hold buffer is in yet, and is left out.

.. list-table:: Worst setup path of each class on the placed design at SS (run ``tall``, ``place_classes_SS.rpt``)
   :header-rows: 1

   * - class
     - slack
     - cells
     - wires
     - endpoint
   * - accumulator loop
     - +76.4 ps
     - 731.0 ps
     - 9.7 ps
     - ``u_estimator.acc_i1[5]``
   * - derotator
     - +26.7 ps
     - 785.7 ps
     - 3.5 ps
     - ``gen_lane[0].u_multiplier.q_low[23]``
   * - CORDIC, vectoring
     - +33.7 ps
     - 784.6 ps
     - 2.5 ps
     - ``u_vector.g_stage[4].stage_x[28]``
   * - CORDIC, rotation
     - +29.2 ps
     - 786.0 ps
     - 2.1 ps
     - ``u_rotate.g_stage[2].stage_y[17]``
   * - configuration copy
     - +150.9 ps
     - 274.6 ps
     - 44.9 ps
     - ``u_extractor.slot_config[139]``, from ``scan_en``
   * - through bus, first to second stage
     - +310.6 ps
     - 358.0 ps
     - 113.5 ps
     - ``u_through_bus.second[162]``
   * - SRAM inputs
     - +660.0 ps
     - 146.9 ps
     - 1.1 ps
     - ``u_bank6.u_sram/wd_in[109]``
   * - SRAM reads
     - +414.7 ps
     - 0.0 ps
     - 221.3 ps
     - ``u_bank0.read_data[5]``
   * - ``eq_`` inputs
     - +213.1 ps
     - 223.2 ps
     - 23.5 ps
     - ``u_extractor.skid_valid``
   * - ``dr_ready``
     - +126.1 ps
     - 350.8 ps
     - 26.9 ps
     - ``u_derotator.credits[2]``
   * - ``eq_ready``
     - +119.3 ps
     - 269.5 ps
     - 49.9 ps
     - port
   * - ``dr_`` outputs
     - +360.1 ps
     - 86.5 ps
     - 1.9 ps
     - ``dr_data[86]``
   * - ``thru_in_`` inputs
     - +340.4 ps
     - 28.6 ps
     - 0.3 ps
     - ``u_through_bus.first[12]``
   * - ``thru_out_`` outputs
     - +263.1 ps
     - 73.1 ps
     - 1.7 ps
     - ``thru_out_data[207]``
   * - AXI inputs
     - +694.5 ps
     - 115.4 ps
     - 6.2 ps
     - ``u_axi_regs.read_response``
   * - AXI outputs
     - +544.4 ps
     - 173.3 ps
     - 34.6 ps
     - ``s_axi_rvalid``
   * - ``rst_n``
     - +406.8 ps
     - 62.8 ps
     - 13.5 ps
     - ``core_reset_n``
   * - ``scan_en`` on ``clk``
     - +87.8 ps
     - 305.5 ps
     - 78.0 ps
     - ``u_derotator.layer_sine[2][3]/SE``, worst of 13,210 ends
   * - ``scan_in`` to the chains
     - +484.6 ps
     - 0.0 ps
     - 4.1 ps
     - ``u_extractor.skid[27]/SI``

No endpoint missed at SS. The placement repair left +26.7 ps by its own count,
in LVT and RVT cells, and the Vt stage found no endpoint under its 10 ps
margin. The ``scan_en`` paths keep +87.8 ps at the functional clock, and the
eight SRAM clock gates' test enables +129.1 ps, with ideal clocks. The first
placement of the derivative, before ``CKINVDC`` cells were barred (see Layout
runs), read +23.7 ps.

The plan put the estimator at the west end of the north strip. The placer put
it in the west strip instead (``doc/tall-placement.png``), beside the north end
of the ``eq_`` pins. Of its 508 flip-flops 477 lie in the west strip, most of
them between y 90 and 152 um, and its 112 accumulator flip-flops lie between x
1.2 and 11.9 um and y 134 and 153 um (read from the placed DEF). The
extractor's head stays by the ``eq_`` pins, while the rest of the extractor,
the AXI registers and the core status moved to the north-west corner by the
``s_axi_`` pins, and the phase unit spread over the west half of the north
strip. Timing allowed this: the accumulator loop kept +76.4 ps with 9.7 ps of
wire on the placed design and +67.3 ps on the final layout, against release
1.2's +44.3 ps. Congestion allowed it too. On the global route's grid the west
strip's gcells ask on average 32% of their free tracks on the worst layer and
none is over capacity. The channels carry the load, as the congestion picture
shows: the C-D channel asks 72% on average and the A-B channel 57%. The plan's
fallback, moving the field east, was therefore not tried.

.. image:: ../doc/tall-placement.png

.. image:: ../doc/tall-congestion.png

Global routing left 10 gcell edges one track over capacity after its first
routes and 4 after the repair (``congestion_post_repair_timing.rpt``): M3 in
the A-B channel at x 62 um and y 102 um, and M6 over ``u_bank1`` and
``u_bank2`` at y 28.5 and 45 um, where the read data cross the field. Detailed
routing cleared them (0 violations).

Layout runs
-----------

Each run rebuilt the stages whose inputs changed, through routing and the ECO
stage. Three layouts went through the whole sign-off: the first routed layout
(``build/signoff/tall-r1``), the layout of the first record run
(``tall-record1``) and the layout of record, whose record run replaced that of
``tall-record1`` in ``build/signoff/shawville_cpe_tall``.

.. list-table:: Runs that decided something
   :header-rows: 1

   * - run
     - change
     - result
   * - ``tall-route1``
     - first layout through global route
     - failed: the global route's repair had taken a ``CKINVDCx20`` as a
       repeater on the through bus, and release 1.0's bus stage, which counts
       only ``BUF``, ``INV`` and ``HB`` cells, stopped with ``odd count of
       inverters behind u_through_bus.first[179]``
   * - ``tall-r1``
     - ``CKINVDC*`` barred from repair, every stage redone
     - the first routed layout: east SRAM tap ``clknet_3_7_0_clk`` with a
       least lead of 50.2 ps at FF, 178 SRAM inputs behind hold buffers;
       sign-off passed every check but ``record`` (setup +21.5 ps at SS, hold
       +10.6 ps at FF, 67.80 mW)
   * - ``tall-route3``
     - tap rule also asks for 20 ps of hold at FF on the SRAM inputs
     - ``clknet_3_7_0_clk`` left 19.2 ps there, so the east channel took
       ``clknet_2_2_0_clk`` (least lead 65.3 ps)
   * - ``tall-route4``
     - nets from each SRAM input back to its register held during the tree
       stage's repair (4,270 nets)
     - 5 SRAM inputs still behind hold buffers, from the placement repair
   * - ``tall-route5``
     - the placement repair's hold buffers taken out (9 ends, 5 of them SRAM
       inputs)
     - no SRAM input behind a hold buffer; east tap ``clknet_2_3_0_clk``
       (least lead 65.9 ps), 4,265 nets held
   * - ``tall-final3`` to ``tall-final5``
     - ECO stage judging the functional mode to 14 ps, then an end whose setup
       cannot pay for a buffer kept, then buffered on its short path's branch
     - see ECO stage below
   * - ``tall-record1``
     - Vt stage at global route aims at 30 ps
     - SIGNOFF PASS with ``--record`` (commit ``fc692cd``), but ``scan_en``
       kept +4.8 ps of hold at FF with the layout's constraints
   * - ``tall``
     - a second round of the ECO stage on the paths from ``scan_en``, with the
       layout's constraints
     - the layout of record, SIGNOFF PASS, with +16.1 ps of hold at FF on
       ``scan_en``

Spare cells needed three changes on the way to the first layout. The scan stitch
removes every buffer without a load, and the database refuses to destroy a
dont_touch cell, so the spare buffers are created after the stitch, in places
kept for them (``flow/tall/spares.tcl``). The tree stage's reorder of the
chains removes such buffers too and stops at a dont_touch one, so the spare
buffers are set aside while it runs and put back in the same places
(``flow/tall/cts_finish.tcl``). A dont_touch net refuses to connect a pin, so
each tie net's mark is lifted while its spare buffer is connected.

SRAM inputs
~~~~~~~~~~~

On the first routed layout the east channel's tap met release 1.3's rule (the
least lead at FF above 50 ps, with 15 ps of read hold) at 50.2 ps, but it left
some SRAM inputs under the 15 ps hold margin of the tree stage's repair. The
repair then padded the registers ahead of the inverters that drive those
inputs, and 178 SRAM inputs ended behind a hold buffer. The tap rule now also
asks for 20 ps of hold at FF on the SRAM inputs, and the nets from each SRAM
input back to its register are held while the tree stage repairs. Five inputs
then kept a buffer that the placement repair had put in: its setup repair pads
a few ends for hold against ideal clocks, and those buffers are now taken out
again (``flow/tall/place_repair.tcl``). ``make hold-buffers-tall`` follows each
SRAM input back through buffers and inverters to its register.

.. list-table:: SRAM inputs behind a hold buffer (``hold_buffers.rpt``)
   :header-rows: 1

   * - layout
     - of 2,128
   * - derivative, layout of record
     - 0
   * - derivative, first routed layout (``tall-r1``)
     - 178
   * - release 1.3 (``g1200_eco``)
     - 12
   * - release 1.2 (``eco2``)
     - 259
   * - release 1.0 (``eco``)
     - 259

The final timing report counts only the buffers in series on an SRAM input.
It stops at the first inverter and at a net with more than one load, so it
finds none on any of these layouts. The run records of releases 1.2 and 1.3
give both counts, and release 1.0's table of hold buffers by class
(Shawville-CPE run records, closure) counts its 259.

ECO stage
~~~~~~~~~

On the first routed layout the ECO stage aimed at 12 ps of hold with the
layout's constraints, and sign-off read +10.6 ps at FF, which kept only 0.6 ps
above the 10 ps that flat timing at the top needs. With ``scan_en`` free the
timer also read some ends far better than sign-off does (a full adder's arc
into the phase unit's first vector stage: +26.9 ps of hold at FF, against
+10.5 ps with ``scan_en`` low). The stage now judges the functional mode, with
``scan_en`` held low as sign-off holds it, and aims at 14 ps
(``flow/tall/eco.tcl``).

The first try at 14 ps (``tall-final3``) put 994 buffers in front of 790 ends.
A buffer costs up to 28 ps at SS, and an adder end of the estimator fell from
about 36 to 7.7 ps of setup. An end whose setup is under 45 ps now gets its
buffer in front of the nearest input on the short path that the long paths do
not cross, and without such an input it keeps its hold while that is 10 ps or
more.

The extraction read up to 12 ps of setup below the global route's estimate
(the phase unit's first vector stage: +20.2 ps at global route, +8.0 ps
routed), so the Vt stage at global route aims at 30 ps. It moved 104 cells
from LVT to SLVT there, and the layout of record holds 0.16% of its cells in
SLVT.

On the routed layout of record the first round found 778 ends under 14 ps
(worst -36.6 ps), added 986 hold buffers, 4 of them on a short path's branch,
and routed 2,079 nets again (``tall_eco/eco.log``).

The first round judges the functional mode, so it leaves the paths from
``scan_en`` as the tree stage repaired them. Its result passed sign-off with
``--record`` (``tall-record1``, commit ``fc692cd``), which holds ``scan_en``
by case analysis in both modes and so does not time these paths. With the
layout's constraints the integration figures read +4.8 ps of hold at FF from
``scan_en`` on that layout, with 3 ``axi_clk`` ends under 6 ps and 26 under
10 ps, all from the port. Release 1.0's run ``closure`` keeps +32.3 ps there,
and on that figure the integration notes let the top change ``scan_en`` at the
functional clock within its 380 ps budget.

A second round now runs the same script on the extracted result of the first,
with the layout's constraints (``constraints/flow.sdc``), and takes only the
paths from ``scan_en`` (``ECO_FROM=scan_en`` in ``flow/tall.mk``) to the same
14 ps. The layout is then extracted again. From ``tall_eco/eco_scan_en.log``::

  eco before: 0 setup misses (worst 0.0 ps), 81 ends under the hold target (worst 2.2 ps)
  eco: 93 hold buffers, 0 of them on a short path's branch
  eco: 341 nets to route again
  eco after, new wires unextracted: 0 setup misses (worst 0.0 ps), 0 ends under the hold target (worst 0.0 ps)

Of the 93 buffers, 89 stand in front of ``SE`` pins, 86 of them on ``axi_clk``
flip-flops of the AXI registers (chain 15) and 3 on the spare flip-flops
``spare_g35_flop_0``, ``spare_g35_flop_1`` and ``spare_g67_flop_0``. The other
4 stand in front of buffers of the same round. Detailed routing ended with 0
violations. The first round's log reads as before, and sign-off's worst setup
and hold are the same on both layouts.

.. list-table:: The second round on the paths from ``scan_en`` (integration figures with the layout's constraints, ``scan_en.rpt``, sign-off runs with ``--record``)
   :header-rows: 1

   * - figure
     - first round only (``tall-record1``)
     - both rounds (``tall``)
   * - ``scan_en`` setup at SS
     - +55.3 ps
     - +55.1 ps
   * - ``scan_en`` hold at SS
     - +28.3 ps
     - +37.6 ps
   * - ``scan_en`` setup at FF
     - +259.4 ps
     - +259.2 ps
   * - ``scan_en`` hold at FF
     - +4.8 ps
     - +16.1 ps
   * - ``axi_clk`` ends under 10 ps of hold at FF
     - 26
     - 0
   * - ``scan_en`` hold at FF by ``scan_en.rpt``
     - +7.7 ps, one path group only
     - +18.7 ps, worst of all groups
   * - sign-off setup at SS and hold at FF
     - +37.7 ps, +11.7 ps
     - +37.7 ps, +11.7 ps
   * - hold buffers at the end
     - 9,987
     - 10,080
   * - placed cells
     - 67,733
     - 67,826
   * - cell area
     - 10,297.9 um2
     - 10,304.7 um2
   * - power on the workload
     - 67.619 mW
     - 67.620 mW

The round's own session read the worst end at +2.2 ps where the integration
figures read +4.8 ps, and ``scan_en`` keeps +16.1 ps at FF by the integration
figures where ``scan_en.rpt`` reads +18.7 ps. The three sessions differ in the
corners that they load and in the order in which they read the constraints
and the parasitics, and the gap was not traced further. The derivative keeps
about half of release 1.0's hold at FF on ``scan_en`` (see Scan enable).

Hold repair
-----------

In release 1.3 the through-bus inputs came out of extraction with 18 to 36 ps
more hold at FF than the ECO stage aims at, and the ECO stage took 745 buffers
off them again. ``make hold-trace-tall`` times these 520 inputs at FF on the
tree stage's database, once with placement-estimated wires and once after a
global route as the flow runs it, and on the routed database with its
extracted parasitics (``flow/tall/hold_trace.tcl``). It splits the clock at the
input budgets' reference register and at the capturing flip-flops from the
data path.

.. list-table:: Through-bus inputs at FF (``hold_trace_{g1200,tall}_*.log``)
   :header-rows: 1

   * - figure
     - release 1.3, placement
     - release 1.3, global route
     - release 1.3, extracted
     - derivative, placement
     - derivative, global route
     - derivative, extracted
   * - hold, mean and least
     - 17.7, 16.1 ps
     - 9.3, 3.4 ps
     - 40.0, 26.9 ps
     - 18.6, 15.1 ps
     - 19.7, 14.2 ps
     - 23.5, 17.6 ps
   * - reference register's clock
     - 193.8 ps
     - 197.7 ps
     - 177.8 ps
     - 186.1 ps
     - 191.4 ps
     - 174.6 ps
   * - capturing clock, mean
     - 221.4 ps
     - 233.4 ps
     - 206.4 ps
     - 218.7 ps
     - 222.6 ps
     - 201.7 ps
   * - data path, mean
     - 60.4 ps
     - 60.3 ps
     - 84.2 ps
     - 65.5 ps
     - 65.5 ps
     - 65.4 ps
   * - hold buffers on a path, mean
     - 3.58
     - 3.58
     - 5.10
     - 4.22
     - 4.22
     - 4.22

Cause: in release 1.3 the global route's estimate read the capturing clock
35.7 ps after the reference register's, where the placement estimate read
27.6 ps and the extraction 28.6 ps. The through-bus inputs, which the tree
stage had already repaired, therefore looked 8 ps short of hold again, and the
global-route stage's repair padded them a second time: 1,095 ends, 2,694 hold
buffers and 1,522 resizes (``hold27068`` from BUFx2 to BUFx4, for example,
from 12 to 16.4 ps). Their data path grew from 60.3 to 84.2 ps, and the
extraction, which reads the clocks as the placement estimate does, found the
surplus. The gap moves with the tree: on the derivative's first tree the
global route's estimate read the capturing clock 34.4 ps after the reference
register's against 29.9 ps placed, and on the tree of the layout of record
31.2 against 32.6 ps.

Fix: the global-route stage repairs setup only, and hold is left to the tree
stage and to the ECO stage on the extracted layout
(``flow/tall/grt_prepare.tcl``). In the derivative the data path of these
inputs is 65.5 ps after the tree and 65.4 ps once extracted, with 4.22 buffers
on a path at every stage, and the extracted hold is 23.5 ps on average and
17.6 ps at least. The setup repair of the router still runs a short hold pass:
on the layout of record it found 244 ends and added 196 buffers and 29
resizes, against release 1.3's 2,694 and 1,522.

.. list-table:: Hold buffers by the class of the end they feed (``hold_buffers.rpt``, and Shawville-CPE run records, closure)
   :header-rows: 1

   * - class
     - release 1.0 ``closure``
     - release 1.3 ``g1200_eco``
     - derivative, tree
     - derivative, global route
     - derivative, final
   * - scan shift into ``SI``
     - 1,514
     - 4,578
     - 3,657
     - 3,793
     - 4,442
   * - input port to flip-flop
     - 2,860
     - 2,782
     - 3,095
     - 3,095
     - 3,242
   * - flip-flop to flip-flop
     - 1,507
     - 2,431
     - 1,666
     - 1,723
     - 1,804
   * - into an SRAM
     - 259
     - 12
     - 0
     - 0
     - 0
   * - from an SRAM
     - 0
     - 84
     - 0
     - 0
     - 0
   * - to an output port
     - 164
     - 546
     - 145
     - 148
     - 350
   * - shared by shift and function
     - 4
     - 315
     - 242
     - 242
     - 242
   * - all
     - 6,308
     - 10,748
     - 8,805
     - 9,001
     - 10,080

The 93 buffers of the ECO stage's second round count as input port to
flip-flop, since they lie on paths from ``scan_en``. The first routed layout of
the derivative held 9,995 hold buffers after global route and 10,236 at the
end. Both layouts built with release 1.3's tree stage
carry about three times release 1.0's buffers on shift paths, although the
chains are ordered by leaf as in release 1.0 (58 to 104 changes of leaf per
``clk`` chain, ``scan_reorder.txt``). The cause was traced after the layout
of record was signed off, below.

Shift paths
~~~~~~~~~~~

``make shift-trace-tall`` (``flow/tall/shift_trace.tcl``, ``shift_trace.rpt``)
times the ``SI`` of every scan flip-flop at FF on the extracted layouts of
release 1.0, release 1.3 and the derivative: the capturing clock's late
arrival less the launching clock's early one (with the derates and no
common-path credit, so about 28 ps even on one leaf net), the data path from
the launching output, the hold buffers on the worst path into each ``SI``, and
whether both flip-flops hang on one leaf net. ``make tall-trial-flop-vt``
adds the trial described below.

.. list-table:: Shift paths at FF, extracted (``shift_trace.rpt``; the trial's in its own flow variant)
   :header-rows: 1

   * - figure
     - release 1.0 ``eco``
     - release 1.3 ``g1200_eco``
     - derivative ``tall_eco``
     - trial ``tall_flopvt_eco``
   * - scan flip-flops, LVT / RVT
     - 1,665 / 11,232
     - 12,913 / 0
     - 13,061 / 0
     - 1,733 / 11,328
   * - ``SI`` ends timed
     - 12,881
     - 12,897
     - 13,045
     - 13,045
   * - on one leaf net with their launching flip-flop
     - 11,626
     - 11,642
     - 11,907
     - 11,897
   * - capturing late less launching early, mean
     - 29.4 ps
     - 28.6 ps
     - 28.3 ps
     - 28.7 ps
   * - ends with hold buffers, of them on one leaf net
     - 1,128, 410
     - 4,240, 3,246
     - 3,700, 2,888
     - 943, 468
   * - buffers on the worst paths
     - 1,433
     - 4,811
     - 3,957
     - 1,018
   * - hold at FF, mean and least
     - 25.1, 13.1 ps
     - 23.2, 13.1 ps
     - 22.0, 13.4 ps
     - 25.5, 14.1 ps

The clocks do not differ: the arrivals are spread alike in all four layouts,
and nine ends in ten share a leaf net with their launching flip-flop. The
launching flip-flop does. Release 1.0's placement stage set no dont-use list,
and its repair, which sizes all cells together for slack and area, turned
11,232 of the 12,897 scan flip-flops from LVT to RVT: ``3_4_place_resized.odb``
holds none in RVT and ``3_5_place_dp.odb`` 11,232. Release 1.3's and the
derivative's placement stage sets the layout's dont-use list, to keep SLVT to
the Vt stage, and that list holds ``SDF*``, so every scan flip-flop keeps the
LVT of the swap. At FF an LVT ``SDFHx1``'s clock to ``QN`` is 6 to 8 ps shorter
than an RVT one's (rising, at the Liberty's second input slew and its three
lightest loads: 29.9, 32.6 and 37.2 ps against 36.2, 39.5 and 45.0 ps), its
``SI`` hold requirement is within 3 ps of the RVT one's, and a shift path is
little more than that arc and a short wire. On one leaf net, a quarter of the
derivative's shift ends need buffers, against one in thirty in release 1.0.

Trial (``make tall-trial-flop-vt``, flow variant ``tall_flopvt``): the
derivative's flow with the placement repair given the dont-use list without
``SDF*``, everything else unchanged. Its repair turned 11,328 scan flip-flops
to RVT. The tree stage then inserted 5,523 hold buffers against 8,805, the ECO
stage's two rounds 328 and 20 against 986 and 93, and the final layout holds
5,896 hold buffers against 10,080, 1,068 of them on shift paths against 4,442
(``report_hold_buffers.tcl``). The cost is setup: by the flow's timer the
trial's worst ``clk`` setup at SS is +10.5 ps against the layout of record's
+24.3 ps (sign-off read +37.7 ps on the latter), and hold at FF is +13.7 ps
against +10.4 ps. The worst setup end is the same in both, the vector
CORDIC's ``g_stage[1]`` ``stage_z[15]``, with 779.1 ps of cell delay against
767.6 ps, and the accumulator loop keeps +46.7 ps against +67.3 ps
(``classes_func_SS.rpt`` of the trial, ``classes_tall_eco_func_SS.rpt``): an
RVT flip-flop's slower clock to output comes out of the slack of every
path it launches. The trial's layout was neither signed off nor read by DRC.
The layout of record keeps its LVT flip-flops; taking the trial's placement
repair would need a new layout, sign-off and DRC read, and a choice between
some 14 ps of setup at SS and about 4,200 buffers.

Spares
------

``flow/tall/spares.tcl`` placed 74 groups of 14 cells, 1,036 cells and
143.50 um2, after global placement. All 148 spare flip-flops are on chains,
which hold 840 or 841 flip-flops on ``clk`` and 448 on ``axi_clk``. The spare
check passes on the placed design (the farthest of 55,291 logic cells lies
18.22 um from its nearest group) and on the layout of record (66,766 logic
cells, the farthest an input buffer at x 1.32 and y 226.40 um, 19.58 um from
``spare_g09``), against its limit of 20 um. The map is ``doc/tall-spares.png``.

CI's constraint check (``make tall-place-checks``) reads the placed database,
with the spares in, with the layout's, functional and shift constraints, and
reports each clean: no spare flip-flop is an unclocked register (ER-15).

``make tall-check-faults`` shows the spare and floorplan checks failing on bad
inputs with their own messages: the east strip's groups removed, a spare gate
in SLVT, a spare whose name places it in no group, a spare flip-flop clocked
from its tie cell, and settings whose die or west strip differs from the
design's.

SRAM clocks
-----------

The west channel buffer takes ``clknet_3_5__f_clk`` and the east one
``clknet_2_3_0_clk``. No delay cell was needed.

.. list-table:: SRAM clock lead and hold on the final layout (``make final-timing-tall``)
   :header-rows: 1

   * - SRAM
     - lead at FF, all and own flip-flops
     - lead at SS
     - input hold at FF
     - read hold at SS
     - read hold at FF
   * - bank 0
     - 63.8 ps, 61.2 ps
     - 98.3 ps
     - 30.8 ps
     - 63.8 ps
     - 104.5 ps
   * - bank 1
     - 64.1 ps, 62.3 ps
     - 98.3 ps
     - 32.3 ps
     - 60.3 ps
     - 102.9 ps
   * - bank 2
     - 73.2 ps, 78.1 ps
     - 119.3 ps
     - 46.7 ps
     - 40.6 ps
     - 92.2 ps
   * - bank 3
     - 73.6 ps, 73.7 ps
     - 120.7 ps
     - 43.6 ps
     - 43.2 ps
     - 96.7 ps
   * - bank 4
     - 64.3 ps, 64.7 ps
     - 99.0 ps
     - 29.1 ps
     - 63.2 ps
     - 108.9 ps
   * - bank 5
     - 64.4 ps, 66.7 ps
     - 98.7 ps
     - 31.6 ps
     - 60.4 ps
     - 105.5 ps
   * - bank 6
     - 72.8 ps, 76.7 ps
     - 118.6 ps
     - 40.6 ps
     - 33.0 ps
     - 85.7 ps
   * - bank 7
     - 72.7 ps, 65.7 ps
     - 119.3 ps
     - 31.0 ps
     - 43.6 ps
     - 95.9 ps

Every SRAM leads its own launching flip-flops by at least 61.2 ps at FF
(DR-10), the read registers keep at least +33.0 ps of hold at SS and +85.7 ps
at FF (ER-9), and the SRAM inputs at least +29.1 ps at FF. In release 1.2 the
leads at FF were 55.8 to 69.4 ps. The east channel's larger lead costs its read
registers about 20 ps of hold at SS against the west channel's.

Scan enable
-----------

With the layout's constraints, ``scan_en`` on ``clk`` is timed at 941 ps with
its 380 ps budget (ER-17). Sign-off holds it by case analysis in both modes,
so only the layout's constraints time it, and the ECO stage's second round
repairs its hold (see ECO stage).

.. list-table:: ``scan_en`` with the layout's constraints (``make integration-figures-tall`` and ``-eco2``, final layouts; release 1.0 from the Shawville-CPE integration notes, Test)
   :header-rows: 1

   * - slack
     - release 1.0 ``closure``
     - release 1.2
     - derivative
   * - setup at SS
     - +71.8 ps
     - +41.2 ps
     - +55.1 ps
   * - hold at SS
     - +51.9 ps
     - +69.6 ps
     - +37.6 ps
   * - setup at FF
     - +251.1 ps
     - +257.6 ps
     - +259.2 ps
   * - hold at FF
     - +32.3 ps
     - +27.7 ps
     - +16.1 ps

``make scan-en-timing-tall`` (``scan_en.rpt``) reads the derivative's placed
and final layouts with the parasitics before the constraints, as the report by
class and sign-off read them, while the integration figures read the
constraints first, so that the port budgets can refer to another register. It
takes the worst path over all path groups, to the data pins of every register
and to the test enables of the eight SRAM clock gates apart.

.. list-table:: Worst ``scan_en`` paths with the layout's constraints (``scan_en.rpt``)
   :header-rows: 1

   * - ends
     - placed, SS
     - final, SS
     - placed, FF
     - final, FF
   * - setup, registers
     - +87.8 ps
     - +101.3 ps
     - +255.7 ps
     - +275.7 ps
   * - hold, registers
     - +73.0 ps
     - +39.3 ps
     - +28.1 ps
     - +18.7 ps
   * - setup, SRAM clock gates
     - +129.1 ps
     - +50.6 ps
     - +277.0 ps
     - +254.2 ps
   * - hold, SRAM clock gates
     - +204.6 ps
     - +278.1 ps
     - +117.7 ps
     - +159.8 ps

The worst setup path of the final layout ends at ``u_bank0``'s clock gate
(201.7 ps of cells and 31.4 ps of wire), whose clock leads. The least hold at
FF is at the ``SE`` pin of ``u_axi_regs.committed_map[45]``, an ``axi_clk``
flip-flop whose clock carries the 30 ps window of its source latency, and at SS
at that of the spare flip-flop ``spare_g34_flop_0``.

Timing against release 1.2
--------------------------

.. list-table:: Worst slack by class and port group, flow's final timing with sign-off's functional constraints (``make final-timing-tall``)
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, derivative
     - hold at FF, release 1.2
     - hold at FF, derivative
   * - accumulator loop
     - +44.3 ps
     - +67.3 ps
     - +41.4 ps
     - +34.3 ps
   * - derotator
     - +29.2 ps
     - +35.6 ps
     - +13.1 ps
     - +14.1 ps
   * - CORDIC, vectoring
     - +27.6 ps
     - +24.3 ps
     - +14.8 ps
     - +14.3 ps
   * - CORDIC, rotation
     - +14.9 ps
     - +31.3 ps
     - +14.7 ps
     - +14.4 ps
   * - configuration copy
     - +22.3 ps
     - +124.0 ps
     - +13.8 ps
     - +14.3 ps
   * - through bus, first to second stage
     - +349.6 ps
     - +346.3 ps
     - +68.9 ps
     - +79.2 ps
   * - SRAM inputs
     - +464.2 ps
     - +456.7 ps
     - +34.5 ps
     - +29.1 ps
   * - SRAM reads
     - +533.8 ps
     - +530.7 ps
     - +88.6 ps
     - +85.7 ps
   * - ``eq_`` inputs
     - +119.7 ps
     - +136.8 ps
     - +16.9 ps
     - +19.1 ps
   * - ``dr_ready``
     - +64.7 ps
     - +72.2 ps
     - +19.9 ps
     - +20.6 ps
   * - ``eq_ready``
     - +233.8 ps
     - +140.3 ps
     - +54.7 ps
     - +46.0 ps
   * - ``dr_`` outputs
     - +240.0 ps
     - +312.4 ps
     - +42.0 ps
     - +23.0 ps
   * - ``thru_in_`` inputs
     - +117.2 ps
     - +141.3 ps
     - +23.4 ps
     - +18.9 ps
   * - ``thru_out_`` outputs
     - +216.6 ps
     - +239.2 ps
     - +31.1 ps
     - +10.4 ps
   * - AXI inputs and ``axi_rst_n``
     - +424.2 ps
     - +452.2 ps
     - +20.5 ps
     - +15.6 ps
   * - AXI outputs
     - +526.7 ps
     - +547.3 ps
     - +74.9 ps
     - +88.7 ps
   * - ``rst_n``
     - +297.9 ps
     - +315.6 ps
     - +28.7 ps
     - +19.0 ps
   * - ``scan_in`` to the chains
     - +233.6 ps
     - +293.1 ps
     - +22.5 ps
     - +18.8 ps

Both layouts are timed at 941 ps with the same constraints. In the shift mode
(``classes_*_shift_*.rpt``) the worst setup at SS is +5,510.2 ps against
+5,482.2 ps, and the worst hold at FF is the functional mode's in both. The
least hold at FF by the flow's timer is at ``thru_out_ctrl[5]`` (+10.4 ps),
where sign-off reads +34.4 ps and the integration figures at least +22.6 ps
over the through-bus outputs. The sessions take the port budgets' reference
register from different arrivals, and the gap was not traced further.

The port rows moved by up to 11 ps against the earlier layout of record,
although the ECO stage's second round changed only paths from ``scan_en``. The
constraints take the port budgets' reference register at the mean clock
arrival of the layout that they read, and the 93 new cells move that pick: the
integration figures' FF session took
``u_derotator.layer_cosine[0][5]$_DFF_P_`` where it took
``u_symbol_buffer.u_rotation_queue.gen_entry[4].stored[57]$_DFF_P_`` on the
earlier layout. The report by class was not compared in that way.

The through bus crosses 274 um instead of 245 um and keeps +346.3 ps between
its stages. The ``eq_ready`` output has 93.5 ps less setup than in release 1.2:
its registers (the extractor's ``ready`` and the registered core reset) were
placed in the north-west corner at y 203 um, 53 um above its pin.

Power
-----

.. list-table:: Power on the workload, by part (``make power-breakdown-tall``, and the same for release 1.2's run ``eco2-record``)
   :header-rows: 1

   * - part
     - release 1.2, 58.4 us
     - derivative, 58.4 us
   * - SRAM internal power (clock pins)
     - 2.319 mW
     - 2.319 mW
   * - SRAM switching and leakage
     - 1.292 mW
     - 1.304 mW
   * - sign-off's fixed 5 mW for each SRAM
     - 40.000 mW
     - 40.000 mW
   * - clock tree (buffers and gates)
     - 3.450 mW
     - 4.218 mW
   * - sequential logic
     - 6.970 mW
     - 7.327 mW
   * - combinational logic
     - 11.359 mW
     - 12.451 mW
   * - total (``power_mw``)
     - 65.391 mW
     - 67.620 mW

The workload is the same 62,033 cycles at 941 ps, and every SRAM clock pin
still toggles twice per access. The clock tree grew by 0.77 mW: 1,162 clock
buffers (4.088 mW) against 1,107 (3.320 mW), over a die 28.6 um taller and with
148 more flip-flops on ``clk``. The logic grew by 1.45 mW, and the layout holds
10,080 hold buffers against the 6,308 of release 1.0's layout, on which release
1.2 was built. The 93 buffers of the ECO stage's second round add
0.0004 mW (``power_mw`` 67.6196 against 67.6192), since the bench holds
``scan_en`` low. The power is within release 1.2's goal of 70 mW, which
sign-off's ``goals`` check holds.

Sign-off
--------

``signoff run signoff/shawville_cpe_tall.toml --record`` on the layout of
record (DEF SHA-256 ``5f5608bdf01d...``, ``build/signoff/shawville_cpe_tall``)
gave SIGNOFF PASS and wrote the row ``shawville_cpe_tall`` of
``runs/signoff.csv`` again::

  PASS  frozen       2 of 2 items passed, 206 s
  PASS  slack        36 of 36 items passed, 257 s
  PASS  ir           2 of 2 items passed, 1248 s
  PASS  drc          3 of 3 items passed, 1630 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS shawville_cpe_tall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=10305 ... power_mw=67.62 period_ns=0.941 setup_slack_ns=0.03771 hold_slack_ns=0.011657 ...

The layout was then signed off from a clean checkout of commit ``9fec5e5``
with ``build/`` empty: ``make signoff-tall SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` rebuilt releases 1.0, 1.1 and 1.2 to their signed-off DEFs,
built the derivative's layout to the recorded DEF byte for byte, and gave
SIGNOFF PASS under the release bars with the record check holding the run to
the row, and all nine own checks passing, in 43 minutes::

  release 1.0 DEF rebuilt with SHA-256 7e4369e2bf219a7d335feaee5eccce5e568139e47434f4def2c078f1c6dc8878
  release 1.1 DEF rebuilt with SHA-256 85658ceff7282d966af9e836986b085be68b8f5deba61baf22288d56a7e5a271
  release 1.2 DEF rebuilt with SHA-256 ffb5674db2ee6b542b2a1b3b9e5f04030d6274149afa395fd01e0895250cb275
  SIGNOFF PASS shawville_cpe_tall: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same checkout ``make signoff-g1200`` and ``make signoff-eco2`` with
``SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for the grade and release 1.2
again (30 passed each, their own checks passing), ``make
released-layout-g1200`` found the grade's DEF with its signed-off SHA-256,
and the derivative's hand-off, view check, LEF comparison and equivalence
check passed.

After the shift trace, the trial's switch in the placement script and the
scan capture were committed, a clean checkout of ``1d9447d`` ran ``make
signoff-tall SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` again with ``build/``
empty: releases 1.0, 1.1 and 1.2 rebuilt to the same SHA-256, the derivative's
DEF came out byte for byte as recorded (``5f5608bdf01d...``), and sign-off
gave SIGNOFF PASS (30 passed, 4 not applicable, the record check 18 of 18),
with all ten own checks passing, the scan capture among them, in 52 minutes.

This record replaces that of commit ``fc692cd`` (``tall-record1``), which
read the earlier layout (DEF SHA-256 ``72b4a876eb13...``) and gave SIGNOFF
PASS with the same 29 checks, +37.7 ps of setup, +11.7 ps of hold and
67.619 mW. The worst setup path at SS is the estimator's adder end
``u_estimator.term_i0[17]`` at +37.7 ps, and the least hold at FF is at the
entries of ``u_symbol_buffer.u_write_queue`` (``gen_entry[1].stored[38]``
among them) at +11.7 ps, both as before. The ``[frozen]`` table starts from
release 1.2's final DEF and keeps ports and pin order, each with 0 changes
(ER-18). The static drop is 1.13% (7.88 mV) on ``VSS`` and 1.09% (7.61 mV) on
``VDD``.

.. list-table:: First routed layout, first record run and layout of record
   :header-rows: 1

   * - figure
     - ``tall-r1``
     - ``tall-record1``
     - ``tall``
   * - sign-off setup at SS
     - +21.5 ps
     - +37.7 ps
     - +37.7 ps
   * - sign-off hold at FF
     - +10.6 ps
     - +11.7 ps
     - +11.7 ps
   * - ``scan_en`` hold at FF, layout's constraints
     - not read
     - +4.8 ps
     - +16.1 ps
   * - power on the workload
     - 67.80 mW
     - 67.62 mW
     - 67.62 mW
   * - static drop
     - 1.18%
     - 1.13%
     - 1.13%
   * - placed cells
     - 69,989
     - 67,733
     - 67,826
   * - cell area
     - 10,504.2 um2
     - 10,297.9 um2
     - 10,304.7 um2
   * - hold buffers at the end
     - 10,236
     - 9,987
     - 10,080
   * - SRAM inputs behind a hold buffer
     - 178
     - 0
     - 0
   * - least SRAM lead at FF over its own flip-flops
     - 50.7 ps
     - 61.2 ps
     - 61.2 ps

The own checks all passed on the layout of record (``make checks-tall``)::

  CHECK floorplan PASS placed utilization 52.41%, aspect 1.2497, 8 SRAMs, 16 chains of 840 to 841 flip-flops; final utilization 52.41%, aspect 1.2497, 8 SRAMs, 16 chains of 840 to 841 flip-flops
  CHECK slvt_share PASS 0.16% SLVT of 67826 cells
  CHECK port_skew PASS SS clk 13.8 ps over 1490, axi_clk 3.4 ps over 96; FF clk 9.4 ps over 1490, axi_clk 2.2 ps over 96
  CHECK acc_loop_slack PASS SS setup +67.3 ps, hold +42.1 ps; FF setup +459.5 ps, hold +14.9 ps
  CHECK clock_slew PASS SS/func worst 44.3 ps at clkbuf_leaf_9__014543_/A over 15691 pins, limit 60.0 ps; ...
  CHECK scan_flush PASS chains 16 chains of 448 to 841 flip-flops; simulation 16 chains shifted, 1536 bits compared
  CHECK fourstate PASS 12 controls known for 389 cycles from reset
  CHECK spares PASS 74 groups, 1036 cells, 143.50 um2; 66766 logic cells, the farthest input179 at 1.32 226.40, 19.58 um from spare_g09 (limit 20 um)

After the sign-off, ``make checks-tall`` gained release 1.3's scan capture
(``scripts/scan_capture_tb.sv``), which loads all 16 chains, captures once at
the shift period and unloads. It passes on the layout of record; the 148 bits
foretold from tie cells are the spare flip-flops', whose inputs are tied::

  CHECK scan_capture PASS chains 16 chains of 448 to 841 flip-flops, capture foretold for 1192 (522 from ports, 522 from flip-flops, 148 from tie cells), not for 11615 behind gates and 254 behind logic; simulation capture at 10000 ps, scan_en changed twice, 1192 foretold bits compared, every chain reads 214 or more bits unlike a shift; 699 bits shifted before and 683 after

``make tall-check-faults`` shows it failing with ``scan_en`` held high inside
the block. The clean sign-off run of ``9fec5e5`` ran the nine checks above
without it.

The through-bus check found all 520 bits passing through two flip-flops with
buffers only, and every word of the twelve bench runs on the final netlist at
0.941 ns left after 2 cycles. ``make equivalence-tall`` proves the routed
netlist equal to the patched RTL (EQUIVALENT). ``make check-views-tall``
holds the hand-off views to the layout within 0.83 ps at SS and 0.42 ps at
FF, and ``make compare-lef-tall`` finds no difference in names, directions,
layers, edges or pin order against release 1.2's LEF. It lists 18 other
differences, all of them expected:

.. list-table:: The derivative's LEF against release 1.2's (``make compare-lef-tall``, ``build/checks-tall/lef/compare.log``)
   :header-rows: 1

   * - item
     - release 1.2
     - derivative
     - reason
   * - ``SIZE``
     - 245.376 by 245.430 um
     - 219.726 by 274.050 um
     - the derivative's slot
   * - pin shapes
     - 1,468 pins
     - 1,467 of the 1,468 in another place; names, directions, layers and
       edges the same
     - the pins are spread over the new edges in the same order: the west edge
       now runs from y 3.996 (``eq_data[0]``) to 270.060 um
       (``s_axi_rvalid``), the east edge from 21.132 to 199.068 um, and the
       through bus from x 14.988 to 189.372 um on both edges
   * - order in which the pins are written
     - ``VDD`` first
     - ``axi_clk`` first
     - the writer's order of the supply pins; the order along each edge is
       the same
   * - obstructions on M1 to M9 and the LVT and RVT implants (13 items)
     - one rectangle over the die, 60,222.6 um2
     - one rectangle over the die, 60,215.9 um2
     - the outline
   * - obstructions on the SLVT implants (2 items)
     - none
     - one rectangle over the die
     - the Vt stage's 0.16% SLVT cells; release 1.2 has none

DRC
---

The die is laid out anew, so its DRC was read with sign-off's own draws, as
release 1.3's was. Each draw reads 124 of the die's 616 windows of 10 um
(22 by 28). The record run and eight more draws with seeds 2 to 9
(``make tall-drc-seedN``, one ``signoff run --only drc --seed N`` each) read
313 of the 616 windows between them; two more draws after the sign-off, seeds
10 and 11, raised that to 332 (``make drc-windows-tall``). Every draw passed
sign-off's ``drc`` check, with markers in the same 13 rules that the stock
blocks break too (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and
V7.M8.AUX.2), 47,199 to 50,726 markers a draw. The script places each window
file by the shapes in it, and 2 to 6 files of a draw fall on a neighbour's
window, so the count of windows read is a lower bound. The map shows the
windows read over the eleven draws, north at the top::

  ......................
  .########.#########.##
  .#......#...#.#...#...
  #####.................
  ######.........#......
  ################..#...
  #.####.###############
  ##################.###
  ##...##......###...###
  ##...###.#...###..####
  ##....##.....##....###
  ....####....###....###
  ###.###......###...###
  ##..####.....###...###
  ##...###....####..####
  ##..###...#..###...###
  ######################
  ##...##....#.###..####
  ##..###.##..####...###
  #...###.....####..####
  #...###....#..##..####
  #...###......###...###
  .#..####.....####..###
  ....####.....##.....##
  #....##......###...###
  ....#.#..##..##.......
  .#.#.########......#..
  ###################..#

284 windows were read by no draw. 109 of them lie wholly over an SRAM and 70
partly (``make drc-windows-tall``, from the SRAMs' placements in the final
DEF); the other 105 are in the strips and channels. Seeds 10 and 11 added 19
windows between them, so more draws would read the rest slowly; no further
draw was run.

What failed or went unchecked
-----------------------------

- Hold at FF is +11.7 ps at sign-off, against release 1.2's +12.7 ps, and the
  ECO stage aims at 14 ps by the flow's timer.
- The first record run (``tall-record1``, commit ``fc692cd``) passed
  sign-off on a layout whose ``scan_en`` paths kept only +4.8 ps of hold at FF
  with the layout's constraints, against release 1.0's +32.3 ps on which the
  integration notes let the top change ``scan_en`` at the functional clock.
  Sign-off does not time ``scan_en``, and the ECO stage then judged the
  functional mode only. Its record was replaced by that of the layout with the
  ECO stage's second round.
- ``scan_en`` now keeps +16.1 ps of hold at FF by the integration figures,
  about half of release 1.0's +32.3 ps and below release 1.2's +27.7 ps,
  since the second round aims at 14 ps by its own timer like the first.
- The three sessions that time ``scan_en`` read its hold at FF a few ps
  apart: on the earlier layout the ECO stage read +2.2 ps and the integration
  figures +4.8 ps, and on the layout of record ``scan_en.rpt`` reads +18.7 ps
  and the integration figures +16.1 ps. Traced after the sign-off: the
  layout's constraints refer the budgets to the register whose clock arrives
  nearest the mean when the SDC is read, and ``scan_en.rpt`` reads the SDC
  after the SPEF, where the integration figures and the ECO stage read it
  before. At FF the first takes
  ``u_derotator.layer_cosine[0][5]$_DFF_P_/CLK`` and gives +18.7 ps, and read
  the other way the same session takes
  ``u_derotator.operand_data[80]$_DFF_P_/CLK`` and gives +16.1 ps, the
  integration figures' value, on the same path (``make
  scan-en-timing-tall``, lines ``constraints read first``). The ECO stage
  loads both corners, so its choice also weighs the SS arrivals; that part
  was not rerun. The top should take the lower reading, +16.1 ps.
- The shift paths carry 4,442 hold buffers, three times release 1.0's. The
  cause, traced after sign-off, is the scan flip-flops' LVT (Shift paths,
  above); the trial that frees their Vt at placement cut the buffers to 1,068
  but lost some 14 ps of setup at SS, and its layout was not signed off.
- The global route's setup-only repair still padded 244 ends for hold with 196
  buffers. The gap between the global route's clock estimate and the
  extraction, which caused release 1.3's surplus, is worked around, not
  removed.
- Global routing leaves 4 gcell edges one track over capacity. Detailed
  routing cleared them (0 violations), so no fix was tried.
- Sign-off's DRC reads 124 of the die's 616 windows in one draw; the nine
  draws of the sign-off read 313, two more after it 332, and 284 were read by
  no draw, 105 of them in the strips and channels.
- Sign-off's ``rtl`` check passed, but 336 of its 41,687 compare points (bits
  of the derotator's multipliers) rest on 20,000 random cycles, not a proof.
  ``make equivalence-tall`` proves the routed netlist equal to the RTL as
  synthesized.
- The scan capture simulation of release 1.3 was added to ``make
  checks-tall`` after the sign-off and passes on the layout of record,
  through the spare flip-flops too; it captures at the shift period only, and
  as a zero-delay simulation it checks no timing. The clean sign-off run did
  not include it.
- Every path through an SRAM, and so each SRAM's lead, rests on the SRAM's
  typical-only view, with the 10% derate, and is an estimate.
- The position figures of the estimator and the strips' congestion were read
  from the placed DEF and the congestion picture's grid, and the pins that
  the second round's buffers drive from the final DEF, by scripts outside the
  project. No make target writes these figures.
- The lines ``every end`` of ``scan_en.rpt`` first gave the worst path of one
  path group (an ``axi_clk`` end, +162.4 ps placed and +157.2 ps final at SS,
  and +7.7 ps of hold at FF on the earlier layout), not the worst of all ends.
  The report now takes the worst over all groups (+87.8 ps placed and
  +101.3 ps final at SS, +18.7 ps of hold at FF).
- Only one floorplan was tried. The fallback with the field moved east was not
  laid out.
