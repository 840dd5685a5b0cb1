Shawville-CPE release note
==========================

Release 1.4
-----------

Release 1.4 adds the tall derivative, release 1.2's function laid out anew
for a slot at the top 1.25 times as tall as it is wide, 219.726 by 274.050 um,
with 74 groups of spare cells for a later fix in metal. It is synthesized from
release 1.2's patched RTL with release 1.0's script and constraints, which
gives release 1.2's netlist, and needs no RTL change of its own
(Shawville-CPE run records, release 1.4). Its layout is built by ``make tall``
and signed off by ``make signoff-tall``. Release 1.2 stays the part of record,
and releases 1.0 to 1.3 still rebuild to their signed-off DEFs. The commit of
the release and the runs that signed it off are named in the README.

What changes for the top when it takes the derivative:

* The slot: a die of 219.726 by 274.050 um in place of 245.376 by 245.430 um.
* The LEF: the new outline, every pin at a new place on its edge, and 11
  ``VDD`` and 11 ``VSS`` straps on M9 in place of 12 each. The through-bus pins
  span x 14.988 to 189.372 um (Shawville-CPE integration notes, Release 1.4).
* The views: GDS, final netlist, SPEF, timing views at SS and FF and the scan
  chain order file, built by ``make handoff-tall`` into
  ``build/handoff-tall/``. The chains hold the 148 spare flip-flops, 840 or 841
  flip-flops on each ``clk`` chain.
* Power on the workload is 67.62 mW against 65.39 mW, the mean supply current
  96.6 mA against 93.4 mA, and the static drop 1.13% against 1.11%.
* With the layout's constraints ``scan_en`` keeps +16.1 ps of hold at FF
  against release 1.2's +27.7 ps, which the top's flat timing must hold where
  it changes ``scan_en`` at the functional clock.
* Spare groups across the strips and channels, with a group within 20 um of
  every logic cell, the map ``doc/tall-spares.png`` and the procedure
  for a fix in metal in the integration notes.

What does not change: the function and every register, the cycle behaviour at
the ports, the port names and directions, the side of every pin and the order
of the pins along each edge, the pin shapes and layers, both clocks at 941 and
1,882 ps, the port budgets and the constraints ``constraints/func.sdc`` and
``constraints/shift.sdc``, both modes, the 16 scan chains with chain 15 on
``axi_clk`` and every chain's ends by the west pins, the ``scan_en`` contract of
release 1.2, and the other rules of the Shawville-CPE integration notes.

``make check-views-tall`` holds the derivative's views to its layout and
passes: every arc is within 0.83 ps at SS and 0.42 ps at FF. ``make
compare-lef-tall`` finds no difference from release 1.2's LEF in pin names,
directions, layers, edges or order.

Release 1.3
-----------

Release 1.3 adds a second part of the block, the 1.2 GHz grade, which runs
``clk`` at 833 ps and ``axi_clk`` at 1,666 ps, divided by two from ``clk`` and
synchronous to it. It is release 1.2's function, synthesized anew for the
shorter period and laid out anew on release 1.0's floorplan, with no RTL
change of its own (Shawville-CPE run records, release 1.3). Its layout is
built by ``make g1200`` and signed off by ``make signoff-g1200``. Release 1.2
at 1.0625 GHz stays the part of record, and releases 1.0, 1.1 and 1.2 still
rebuild to their signed-off DEFs. The commit of the release and the runs that
signed each part off are named in the README.

What changes for the top when it takes the grade:

* The clock periods: ``clk`` at 833 ps and ``axi_clk`` at 1,666 ps. Every port
  budget keeps its value in picoseconds, so the block's own share of each port
  path is 108 ps shorter on ``clk`` and 216 ps shorter on ``axi_clk``.
* The views: GDS, final netlist, SPEF, timing views at SS and FF for 833 ps,
  and the constraints ``constraints/g1200/func.sdc`` (with
  ``constraints/g1200/budgets.sdc``), built by ``make handoff-g1200`` into
  ``build/handoff-g1200/``. Placement, clock trees, scan order and routing are
  new, so the scan chain order file is new too.
* The LEF lists the same pins with the same shapes, layers and places, the
  same outline and the same supply pins, so it takes release 1.2's slot. It
  differs in the order in which the supply pins are written and in SLVT implant
  obstructions over the die.
* Power on the workload is 70.58 mW against 65.39 mW, the mean supply current
  100.8 mA against 93.4 mA, and the static drop 1.34% against 1.11%
  (Shawville-CPE integration notes, Release 1.3).
* ``scan_en`` may change only while the clocks run at the shift period or are
  stopped.

What does not change: the function and every register, the cycle behaviour at
the ports, the modes, the outline, the pins and pin order, the supply pins,
shift mode at 100 MHz with its constraints, and the 16 scan chains with
chain 15 on ``axi_clk``.

``make check-views-g1200`` holds the grade's views to its layout and passes:
every arc is within 1.17 ps at SS and 0.37 ps at FF.

Release 1.2
-----------

Release 1.2 gates the clock of each SRAM with its own access (Shawville-CPE
specification, SRAM clock). It was made as a power ECO on the routed database
of release 1.1: 8 clock gates were added, no released cell was moved, resized
or removed, and only the nets that the gates and the two re-tapped channel
buffers touched, with 6 released nets over one gate, were routed again
(Shawville-CPE run records, release 1.2 ECO). Its layout is built by ``make
eco2`` and signed off by ``make signoff-eco2``. The commit of the release and
the run that signed it off are named in the README.

What changed for the top:

* Power on the workload is 65.39 mW against 86.35 mW, and the mean supply
  current 93 mA against 123 mA (Shawville-CPE integration notes, Release
  1.2).
* The final netlist, SPEF, GDS and timing views are new. Inside the block,
  each SRAM clock now passes a clock gate, and the SRAM branch of ``clk`` is
  tapped from earlier tree nets, so the SRAM clock pins lead the flip-flops by
  62.0 ps at FF where they led by 50.5 ps.

* The hand-off SDC of each mode names another reference flip-flop for the
  port budgets, ``u_core_status.phase1[2]$_DFF_P_`` in place of
  ``u_core_status.symbol_count[0]$_DFF_P_``, because the constraints take the
  ``clk`` register nearest the mean clock arrival, and the re-tapped tree moved
  that mean by 0.6 ps. Every budget value is release 1.1's.

What did not change: the function and every register, the outline, the LEF
(byte for byte release 1.1's, so every pin's place, layer and shape, the pin
order and the supply straps and pins), the port budgets, both modes and the
constraint files ``constraints/func.sdc`` and ``constraints/shift.sdc``, and
the scan chains and their order file.

``make handoff-eco2`` builds the views of release 1.2 into
``build/handoff-eco2/``, and ``make check-views-eco2`` holds them to the
changed layout. It fails on the same single arc as releases 1.0 and 1.1
(5.52 ps at SS against the check's 5 ps).

Release 1.1
-----------

Release 1.1 adds one read-only register, INPUT_STALLS at 0x018, which counts
the ``clk`` cycles in which ``eq_valid`` is high and ``eq_ready`` is low,
saturating at 65,535 (Shawville-CPE interface, Registers). It was made as a
functional ECO on the routed database of release 1.0: 174 cells were added,
no released cell was moved, resized or removed, and only the new nets, the
55 released nets whose pins changed and 7 released nets whose wires the new
cells' metal crossed were routed again (Shawville-CPE run records, release 1.1 ECO). Its layout is
built by ``make eco1`` and signed off by ``make signoff-eco1``, which gave
SIGNOFF PASS with every own check passing. The commit of the release and the
run that signed it off are named in the README.

What changed for the top:

* Address 0x018 reads INPUT_STALLS in bits 15:0 and answers OKAY to reads
  and writes. In release 1.0 it answered SLVERR.
* The final netlist, SPEF, GDS and timing views are new. The timing views
  differ from release 1.0's by the change's small loads on existing nets.
* Chain 12 holds 846 flip-flops, 16 more than in release 1.0, and the new
  flip-flops follow the estimate counter's bit 6 in it. The chain order file
  of the hand-off is new, and every pattern bit after that place on chain 12
  moves by 16. The chain still shifts its bits out without inversion.
* Power on the workload is the same to 0.01 mW (86.35 mW).

What did not change: the outline, every pin's place, layer and shape, the pin
order, the supply straps and pins (the LEF lists the same pins and shapes,
with its two supply pins in another order), the port budgets, both modes and
their constraints (the SDC files are byte for byte release 1.0's), the clock
plan and every other register.

``make handoff-eco1`` builds the views of release 1.1 into
``build/handoff-eco1/`` as ``make handoff`` does for release 1.0, and
``make check-views-eco1`` holds them to the changed layout. It fails on the
same single arc as release 1.0 (see below).

Release 1.0
-----------

Release 1.0 is the hard macro of the layout of record ``closure``: 245.376 by
245.430 um, eight 256x256 SRAMs, 63,188 placed cells, closed at 941 ps at SS
in the functional and the shift mode. Its layout is rebuilt from the committed
files by ``make signoff``, which gave SIGNOFF PASS with the release bars and
passed every check of the project on a clean checkout (Shawville-CPE run
records, closure). The commit of the release and the run that signed it off
are named in the README.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views from the layout of record into
``build/handoff/`` after ``make signoff`` has built that layout, and from
nothing else. No view is committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``shawville_cpe.gds``
     - layout, the SRAMs as references to the kit's cells
   * - ``shawville_cpe.lef``
     - abstract: outline, pins, M9 supply straps, obstructions
   * - ``shawville_cpe_ss.lib``, ``shawville_cpe_ff.lib``
     - timing views at SS and FF, written one corner a session from the
       functional constraints without input drivers (estimates, see below)
   * - ``shawville_cpe.v``
     - final netlist without fill, tap and decap cells
   * - ``shawville_cpe.spef``
     - parasitics of the final layout
   * - ``shawville_cpe_func.sdc``, ``shawville_cpe_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``shawville_cpe_scan_order.txt``
     - scan chain order, a line for each flip-flop: chain and instance, from
       ``scan_in`` to ``scan_out``

``make check-views`` then holds the views to the layout they came from: the
LEF's size, pins and supply straps against the final DEF, each timing view's
arcs at the ports against the block's own timing at that corner on its
extracted layout within 5 ps, and the names of the constraints, the netlist
and the SPEF against each other. ``make check-views-faults`` shows the check
failing on damaged copies of the views. The top owner's notes are in the
Shawville-CPE integration notes.

Known limits
~~~~~~~~~~~~

* The SRAM has a typical timing view only, used at SS and at FF with a 10%
  derate. Every figure of a path through an SRAM, and the timing views at the
  SRAM ports of the block's logic, are estimates. The SRAMs' power comes from
  the same view.
* On the layout of record the view check passes every arc but one. The SS
  view's hold arc for a falling ``dr_ready`` against ``clk`` is 213.5 ps,
  5.5 ps above the block's own timing (208.0 ps). The view asks the top for
  more hold than the block needs there, so ``make check-views`` fails on this
  arc. ``make probe-views`` puts the whole gap on one cell arc of the path
  (AO32x1, ``B1`` to ``Y`` falling), which the view writer times at about
  28.4 ps against the timer's 34.2 ps.
* Hold at FF is +12.7 ps at sign-off in both modes. Flat timing at the top is
  expected to read the block's hold 4 to 6 ps worse, which leaves about 6 ps.
* The phase unit's result queue is never written in the bench, and whether an
  input at the ports can write it is not proven (Shawville-CPE verification,
  Coverage and mutants).
* The sign-off DRC reads windows of the die. Fourteen draws read 368 of its 625
  windows, all with markers of stock rules alone. The flow's own deck was run
  over the whole GDS in tiles, which finds only rules that stock blocks break
  too, but it cannot see the SRAMs, whose GDS cells are empty.
* Metal fill, antenna rules and a device-level LVS are outside what the kit
  provides.
