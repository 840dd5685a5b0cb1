Shawville-CPE integration notes
===============================

Shawville-CPE is delivered as a hard macro of 245.376 by 245.430 um with its
GDS, LEF, final netlist, SPEF, the constraints of both modes, timing views at
SS and FF (Shawville-CPE floorplan and clocking, Hand-off views) and the order
of its scan chains. The baseband top places eight copies, one per component
carrier, between the downlink precoder in the south and the fronthaul block in
the north. Each copy takes the equalizer stream and its configuration on the
west edge, sends the derotated stream from the east edge, and carries the
precoder's antenna-sample bus from its south edge to its north edge.

Release 1.4, the tall derivative
--------------------------------

The derivative is a part of the same block for a slot at the top that is 1.25
times as tall as it is wide: 219.726 by 274.050 um. Its function, cycle
behaviour, clocks (``clk`` at 941 ps, ``axi_clk`` at 1,882 ps), ports,
registers, modes, port budgets, pin sides and pin order are release 1.2's.
Its outline, pin positions, supply straps, layout and views are its own, so
the top takes it with its own LEF and timing views. It also carries 74 groups
of spare cells for a fix in metal. Release 1.2 stays the part of record, and
every other section of these notes holds for the derivative except where this
section says otherwise. Its figures come from ``make integration-figures-tall``
on the derivative's layout of record (run ``tall_eco``, DEF SHA-256
``5f5608bdf01d...``) and from its sign-off run with ``--record``
(``build/signoff/shawville_cpe_tall``), which read the same layout.

The top changes the slot and takes the derivative's GDS, LEF, final netlist,
SPEF, timing views at SS and FF and scan chain order file, built by ``make
handoff-tall`` into ``build/handoff-tall/``. The constraints are release
1.0's ``constraints/func.sdc`` and ``constraints/shift.sdc``. The hand-off SDC
names ``u_derotator.operand_data[68]$_DFF_P_`` as the reference flip-flop of
the ``clk`` port budgets and
``u_axi_regs.g_reference[0].g_word[0].entries[10]$_DFFE_PP_`` for
``axi_clk``. ``make compare-lef-tall`` finds the same pins as in release 1.2's
LEF, with the same directions, layers, edges and order along each edge. The
outline and every pin's place differ, and the LEF holds SLVT implant
obstructions, since 0.16% of the cells are SLVT.

.. list-table:: Pin groups (run ``tall_eco``, ``make pin-groups-tall``)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - first (um)
     - last (um)
     - pitch (um)
   * - ``eq_*``
     - west
     - M4
     - 136
     - y 3.996
     - y 150.444
     - 0.912 to 0.960
   * - ``rst_n``, ``clk``, ``scan_en``, ``axi_clk``, ``axi_rst_n``
     - west
     - M4
     - 5
     - y 151.356
     - y 155.196
     - 0.960
   * - ``s_axi_*``
     - west
     - M4
     - 106
     - y 156.156
     - y 270.060
     - 0.912 to 0.960
   * - ``scan_in[k]``, ``scan_out[k]``
     - west
     - M4
     - 32
     - y 11.676
     - y 262.380
     - pairs 16.224 to 17.232 apart
   * - ``dr_*``
     - east
     - M4
     - 147
     - y 21.132
     - y 199.068
     - 1.200 to 1.248
   * - ``thru_in_data``, ``thru_in_ctrl``
     - south
     - M5
     - 520
     - x 14.988
     - x 189.372
     - 0.336
   * - ``thru_out_data``, ``thru_out_ctrl``
     - north
     - M5
     - 520
     - x 14.988
     - x 189.372
     - 0.336

The pin shapes are release 1.2's (0.084 by 0.024 um on M4, 0.024 by 0.084 um on
M5), flush with the die edge. The scan pin pairs sit among the other west pins,
which leaves gaps of up to 2.880 um in those groups. Each ``thru_out`` pin lies
at the x of its ``thru_in`` pin (largest offset 0.000 um), so copies stacked
from south to north still join bit for bit, but the through-bus pins now start
14.988 um from the west edge, where release 1.2's start 40.620 um from it. The
precoder and the fronthaul block must line up with these positions.

.. list-table:: Power pins (run ``tall_eco``)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 11
     - 1.600
     - 8.680
     - 20.000
     - 1.071 to 272.979
   * - ``VSS``
     - M9
     - 11
     - 1.600
     - 5.080
     - 20.000
     - 1.071 to 272.979

The M8 straps below them run east to west at the same width and pitch,
``VDD`` from y 8.680 um and ``VSS`` from y 5.080 um. The die is 10.9863
pitches wide, so copies placed side by side at the die width shift the strap
pattern by 19.726 um from one copy to the next.

.. list-table:: Power on the workload (release 1.4, sign-off runs ``shawville_cpe_tall`` and ``eco2-record``)
   :header-rows: 1

   * - figure
     - release 1.2
     - derivative
   * - power, typical corner, 58.4 us workload
     - 65.39 mW
     - 67.62 mW
   * - SRAMs: instance power and sign-off's fixed 5 mW each (40 mW)
     - 43.61 mW
     - 43.62 mW
   * - clock tree
     - 3.45 mW
     - 4.22 mW
   * - leakage
     - 1.06 mW
     - 1.10 mW
   * - static drop, worse rail (``VSS``)
     - 1.11% (7.74 mV)
     - 1.13% (7.88 mV)
   * - mean supply current at 0.7 V
     - 93.4 mA
     - 96.6 mA
   * - SLVT share
     - 0%
     - 0.16% (of 67,826 cells)

The grid of the top must supply about 97 mA to each copy of the derivative,
about 0.77 A for eight. The drop inside the block is 1.13% of the supply, so
with a limit of 3% per rail for the chip the grid of the top may drop 1.87%
(13.1 mV) at the straps. Of the 1.10 mW of leakage the eight SRAMs take
1.03 mW. The power stays within release 1.2's goal of 70 mW.

.. list-table:: Mean clock insertion (run ``tall_eco`` and release 1.2's ``eco2``, functional constraints, midway between early and late)
   :header-rows: 1

   * - mean
     - release 1.2 at SS
     - derivative at SS
     - release 1.2 at FF
     - derivative at FF
   * - ``clk`` flip-flops
     - 321.8 ps
     - 310.4 ps
     - 199.7 ps
     - 189.3 ps
   * - SRAM clock pins
     - 227.8 ps
     - 208.5 ps
     - 144.2 ps
     - 125.3 ps
   * - ``axi_clk`` flip-flops
     - 328.2 ps
     - 307.9 ps
     - 190.3 ps
     - 181.7 ps

The top treats each clock pin as a sink that already carries the mean
insertion of its flip-flops, now 310.4 ps at SS and 189.3 ps at FF for
``clk``. The ``axi_clk`` tree is 2.5 ps shorter than the ``clk`` tree at SS and
7.6 ps shorter at FF. At sign-off setup at SS is +37.7 ps in the functional
mode and hold at FF +11.7 ps in both modes, against release 1.2's +31.1 and
+12.7 ps.

The scan chains keep their count, clocks and ends: chains 0 to 14 hold 840 or
841 ``clk`` flip-flops each and chain 15 the 448 ``axi_clk`` flip-flops, every
first and last flip-flop between x 1.2 and 12.3 um. The 148 spare flip-flops
are on chains 0 to 14, where release 1.2's chains hold 829 to 846. Chains 0, 7
and 15 give their bits out without inversion and the other 13 inverted. The
order file is ``build/handoff-tall/shawville_cpe_scan_order.txt``.

``scan_en`` keeps release 1.2's contract (design review ER-17). The layout
times it on ``clk`` with its budget of 380 ps, and it may change at the
functional clock within that budget, as in release 1.2. With the layout's
constraints its paths keep the slack below, against release 1.0's run
``closure`` (see Test), on which that contract rests.

.. list-table:: ``scan_en`` with the layout's constraints (run ``closure``, ``make integration-figures-eco2`` and ``-tall``)
   :header-rows: 1

   * - slack
     - release 1.0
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

The worst setup path ends at the test enable of an SRAM clock gate, whose clock
leads. The least hold at FF is at the ``SE`` pins of ``axi_clk`` flip-flops of
the AXI registers, whose clock carries the 30 ps window of its source latency.
The derivative's layout repairs these paths to 14 ps of hold by the router's
timer, so it keeps about half of release 1.0's hold at FF. A top that changes
``scan_en`` while the clocks run must hold it there in its flat timing. Sign-off
holds ``scan_en`` by case analysis in both modes, as for release 1.2.

Spare cells
~~~~~~~~~~~

Each spare group holds 2 ``NAND2x2``, 2 ``NOR2x1``, 2 ``INVx2``, a
``BUFx4f``, a ``BUFx2``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x2``, 2
``SDFHx1`` and a ``TIELOx1``, all LVT (Shawville-CPE floorplan and clocking,
Tall derivative). Its cells are named ``spare_gNN_<kind>_<k>`` (for example
``spare_g07_nand2_1`` or ``spare_g07_flop_0``) and its tie cell
``spare_gNN_tie``. Every input of a group is held low by its tie cell, and
every output is open. Each logic cell of the block lies within 20 um of a
group. The map ``doc/tall-spares.png`` numbers the groups at their centres.

A fix in metal only uses them in this way:

1. Find the nearest group to the logic that the fix changes, on the map or by
   name in the final DEF.
2. Disconnect the tie net from each input that the fix uses, and leave the
   unused inputs tied.
3. Connect the inputs and outputs in metal, and break the old connection where
   the fix replaces a driver.
4. A spare flip-flop is already clocked by ``clk`` on the ungated tree and
   stitched into a scan chain, so its clock and scan pins need no new wire. Its
   ``D`` takes the new logic in place of the tie, and a reset or an enable is
   made from the spare gates. No spare flip-flop runs on ``axi_clk``.
5. The chain order file changes only if a spare flip-flop is taken out of its
   chain.
6. Extract the layout again, regenerate the timing views and the LEF, and
   run the sign-off again.

A spare flip-flop that is used stays on its chain, so the fix keeps full scan.

Release 1.3, the 1.2 GHz grade
------------------------------

The grade is a second part of the same block that runs ``clk`` at 1.2 GHz
(833 ps) and ``axi_clk`` at 600 MHz (1,666 ps), still divided by two from
``clk`` outside the block and synchronous to it. Its function, cycle
behaviour, ports, registers, modes, outline, pins and supply pins are release
1.2's, so its LEF takes release 1.2's slot at the top. Release 1.2 at
1.0625 GHz stays the part of record. The grade was laid out anew on release
1.0's floorplan (Shawville-CPE run records, release 1.3), and every other
section of these notes holds for it except where this section says otherwise.
Its figures come from ``make integration-figures-g1200`` on the grade's layout
of record (run ``g1200_eco``, DEF SHA-256 ``9910f024de2d...``) and from its
sign-off run with ``--record`` (``build/signoff/g1200-record``), which read
the same layout.

What the top changes for the grade is the clock periods and the views: the
grade's timing views at SS and FF (built for 833 ps by ``make
handoff-g1200``), its netlist, SPEF and GDS, and its constraints
(``constraints/g1200/func.sdc`` with ``constraints/g1200/budgets.sdc``, and
release 1.0's ``constraints/shift.sdc``). Every port budget keeps its value in
picoseconds, so the block's own share of a ``clk`` port path is 108 ps
shorter than in release 1.2, and of an AXI path 216 ps shorter. The hand-off
SDC names ``u_symbol_buffer.u_rotation_queue.gen_entry[4].stored[20]$_DFF_P_``
as the reference flip-flop of the ``clk`` port budgets and
``u_axi_regs.s_axi_rdata[0]$_DFF_P_`` for ``axi_clk``. The LEF differs from
release 1.2's only in the order of the supply pins and in SLVT implant
obstructions over the die, since the grade holds SLVT cells (``make
compare-lef-g1200``).

``scan_en`` may change only while both clocks run at the shift period
(10 ns) or are stopped. The grade's layout times ``scan_en`` at the shift
period and repairs its hold, and sign-off holds it at 0 in the functional mode
and at 1 in shift, so no ``scan_en`` path was ever timed at 833 ps. Scan shift
itself is unchanged at 100 MHz in 16 chains.

.. list-table:: Power on the workload (release 1.3, sign-off run ``g1200-record``)
   :header-rows: 1

   * - figure
     - release 1.2
     - grade
   * - power, typical corner, 62,033 cycles
     - 65.39 mW (58.4 us)
     - 70.58 mW (51.7 us)
   * - SRAMs: instance power and sign-off's fixed 5 mW each (40 mW)
     - 43.61 mW
     - 43.97 mW
   * - clock tree
     - 3.45 mW
     - 4.05 mW
   * - leakage
     - 1.06 mW
     - 1.10 mW
   * - static drop, worse rail (``VDD``)
     - 1.11% (7.74 mV)
     - 1.34% (9.36 mV)
   * - mean supply current at 0.7 V
     - 93.4 mA
     - 100.8 mA
   * - SLVT share
     - 0%
     - 0.35% (253 of 71,543 cells)

The grid of the top must supply about 101 mA to each copy of the grade, about
0.81 A for eight. The drop inside the block is 1.34% of the supply, so with a
limit of 3% per rail for the chip the grid of the top may drop 1.66% (11.6 mV)
at the straps. Of the 1.10 mW of leakage, the eight SRAMs take 1.03 mW.

.. list-table:: Mean clock insertion (run ``g1200_eco``, functional constraints, midway between early and late)
   :header-rows: 1

   * - mean
     - release 1.2 at SS
     - grade at SS
     - release 1.2 at FF
     - grade at FF
   * - ``clk`` flip-flops
     - 321.8 ps
     - 315.7 ps
     - 199.7 ps
     - 194.5 ps
   * - SRAM clock pins
     - 227.8 ps
     - 221.4 ps
     - 144.2 ps
     - 135.2 ps
   * - ``axi_clk`` flip-flops
     - 328.2 ps
     - 319.0 ps
     - 190.3 ps
     - 188.3 ps

Setup at SS is +20.4 ps and hold at FF +12.4 ps at sign-off, in both modes.
The SRAM clock pins lead their own launching flip-flops by at least 56.3 ps
at FF.

Release 1.2
-----------

Release 1.2 is release 1.1 with the clock of each SRAM gated by its own
access (Shawville-CPE specification, SRAM clock), added by a power ECO on
release 1.1's routed database (Shawville-CPE run records, release 1.2 ECO).
Every other section of these notes holds for release 1.2 except where this
section says otherwise. The figures below come from ``make
integration-figures-eco2`` on the layout of the ECO stage (run ``eco2``, DEF
SHA-256 ``ffb5674db2ee...``) and from its sign-off run with ``--record``
(``build/signoff/eco2-record``), which read the same layout.

The LEF is byte for byte release 1.1's, so the outline, every pin, the pin
order and the supply straps and pins are unchanged, and so are the port
budgets, both sets of constraints and the scan chains with their order file.
The hand-off SDC names ``u_core_status.phase1[2]$_DFF_P_`` as the reference
flip-flop of the ``clk`` port budgets, the ``clk`` register nearest the mean
arrival (321.8 ps at SS, against 321.2 ps in release 1.1).

.. list-table:: Power on the workload (release 1.2, sign-off run ``eco2-record``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, typical corner, 58.4 us workload
     - 86.35 mW
     - 65.39 mW
   * - SRAMs: instance power and sign-off's fixed 5 mW each (40 mW)
     - 64.39 mW
     - 43.61 mW
   * - clock tree
     - 3.59 mW
     - 3.45 mW
   * - leakage
     - 1.06 mW
     - 1.06 mW
   * - static drop, worse rail (``VDD``)
     - 1.10% (7.72 mV)
     - 1.11% (7.74 mV)
   * - mean supply current at 0.7 V
     - 123.4 mA
     - 93.4 mA

The grid of the top must now supply 93 mA to each copy, about 0.75 A for
eight. The drop inside the block is 1.11% of the supply, so with a limit of 3%
per rail for the chip the grid of the top may drop 1.89% (13.3 mV) at the
straps. The current is a mean over the workload. The SRAMs now draw their
clock energy only in the cycles with an access, so the current follows the
access pattern more closely than in release 1.1.

.. list-table:: Clock insertion of the SRAM clock pins (run ``eco2``, SS, functional constraints)
   :header-rows: 1

   * - arrival
     - release 1.1
     - release 1.2
   * - late, min / mean / max
     - 256.5 / 262.4 / 267.9 ps
     - 234.0 / 244.5 / 253.5 ps
   * - early, min / mean / max
     - 222.9 / 227.6 / 231.9 ps
     - 201.9 / 211.1 / 219.1 ps

By the midway means of all ``clk`` flip-flops and of the SRAM clock pins, the
SRAM branch leads by 94.0 ps at SS and 55.5 ps at FF, against 76.3 and 44.2 ps
in release 1.1. The ``clk`` flip-flops themselves arrive within 4 ps of
release 1.1 (midway mean 321.8 against 321.3 ps at SS). Setup at SS is +31.1 ps and hold at FF +12.7 ps at
sign-off, in both modes.

Release 1.1
-----------

Release 1.1 is the same macro with one more read-only register, INPUT_STALLS
at 0x018 (Shawville-CPE interface, Registers), added by a functional ECO on
release 1.0's routed database (Shawville-CPE run records, release 1.1 ECO).
Every other section of these notes holds for release 1.1 except where this
section says otherwise. The figures below come from ``make
integration-figures-eco1`` on the layout of the ECO stage (run ``eco1``, DEF
SHA-256 ``85658ceff728...``) and from its sign-off run, which read the same
layout.

The outline, every pin, the pin order, the supply straps and pins, the port
budgets and both sets of constraints are release 1.0's. The LEF lists the same
pins and shapes as release 1.0's, with its two supply pins in another order.

.. list-table:: What release 1.1 changed for the top (run ``eco1``, SS, functional constraints, router's timer)
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - 0x018
     - SLVERR
     - INPUT_STALLS, OKAY
   * - chain 12
     - 830 flip-flops
     - 846 flip-flops, not inverting
   * - chain order file
     - ``base/scan_order.txt``
     - ``eco1/scan_order.txt``
   * - equalizer inputs, least setup slack beyond the budget
     - 174.0 ps
     - 126.3 ps
   * - ``eq_ready``, setup slack beyond the budget
     - 275.8 ps
     - 252.7 ps
   * - AXI outputs, least setup slack beyond the budget
     - 541.4 ps
     - 528.4 ps
   * - ``clk`` insertion, earliest flip-flop (early)
     - 282.4 ps
     - 279.8 ps
   * - power on the workload (sign-off)
     - 86.34 mW
     - 86.35 mW
   * - setup and hold slack (sign-off)
     - +27.8 ps, +12.7 ps at FF
     - +27.7 ps, +12.7 ps at FF

``eq_valid`` now also drives the stall counter through its input buffer, and
``eq_ready``'s register drives it too, which costs those ports the slack
above. No hold slack at the ports fell by more than 1 ps. The
new paths from the ``clk`` counter into the AXI read data are timed like
those of the other counters, and the worst ``axi_clk`` setup path at SS is
now one of them (318.2 ps against 420.9 ps).

The 16 new flip-flops are on chain 12, after the estimate counter's bit 6
(``u_core_status.estimate_count\[6\]$_DFF_P_``), and every later bit of that
chain moves by 16 places. ``make handoff-eco1`` copies the chain order file of
the ECO's database to ``build/handoff-eco1/shawville_cpe_scan_order.txt``,
and the integration figures follow every hop of every chain of release 1.1
in its final database.

Figures
-------

The figures in these notes are measured on a layout by ``make
integration-figures``. ``flow/report_integration.py`` reads the final DEF
(pins, power straps), the scan chain order file and the sign-off figures.
``flow/report_integration.tcl`` reads the final database and its SPEF in six
timing sessions, SS and FF each with the functional, shift and layout
constraints, with one corner loaded in a session. The joined report is
``build/integration/figures.txt``. Make variables select the layout
(``INTEGRATION_RESULTS``), the name of the run (``INTEGRATION_RUN``) and the
sign-off report (``INTEGRATION_SIGNOFF_REPORT``).

Every table names the run that gave its figures. The run ``closure`` is the
released layout, built through ``make eco`` by the flow of commit 886912c. A
rebuild from a clean checkout gave a final DEF with the same SHA-256, and so
does the layout that the sign-off run of record read, so the sign-off figures
quoted here belong to the same layout. The timing figures of the run
``closure`` come from the router's timer. They differ from those of sign-off,
which extracts the layout again.

Pin sides
---------

Positions are pin centres along the edge, y on the west and east edges and x
on the south and north edges. Every pin is flush with the die edge. Pins on
the west and east edges are 0.084 um deep and 0.024 um wide on M4, and pins on
the south and north edges 0.024 um wide and 0.084 um deep on M5. The order of
the ports along each edge is given in Shawville-CPE floorplan and clocking,
Pins.

.. list-table:: Pins (run ``closure``)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - from (um)
     - to (um)
     - pitch (um)
   * - ``eq_*``
     - west
     - M4
     - 136
     - 3.996
     - 134.652
     - 0.816 to 0.864
   * - ``rst_n``, ``clk``, ``scan_en``, ``axi_clk``, ``axi_rst_n``
     - west
     - M4
     - 5
     - 135.516
     - 138.924
     - 0.816 to 0.864
   * - ``s_axi_*``
     - west
     - M4
     - 106
     - 139.788
     - 241.452
     - 0.816 to 0.864
   * - ``scan_in[k]``, ``scan_out[k]``
     - west
     - M4
     - 32
     - 10.812
     - 234.588
     - pairs 14.496 to 15.408 apart
   * - ``dr_*``
     - east
     - M4
     - 147
     - 33.756
     - 211.740
     - 1.200 to 1.248
   * - ``thru_in_data``, ``thru_in_ctrl``
     - south
     - M5
     - 520
     - 40.620
     - 215.004
     - 0.336
   * - ``thru_out_data``, ``thru_out_ctrl``
     - north
     - M5
     - 520
     - 40.620
     - 215.004
     - 0.336

The scan pin pairs sit among the other west pins, which leaves a gap of up to
2.592 um in those groups where a pair lies.

Clocks
------

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) are synchronous. The top divides
``axi_clk`` from ``clk`` and must deliver its rising edges within 30 ps of every
other rising edge of ``clk`` at the pins, at every corner, with its own skew
and on-chip variation counted. The constraints model this window as a source
latency of -30 ps to +30 ps on ``axi_clk``, and hold and setup on every path
between the two clocks are closed inside that window only. A top that cannot
hold the window must not use this macro unchanged.

Every input, the clock pins included, was timed as driven by
``BUFx4_ASAP7_75t_R``. That driver gave the pin slews in the table below. A
slower edge at a clock pin lengthens the insertion.

Insertion is counted from the clock pin to the clock pins of the registers,
with the source latency of the constraints taken off. The minimum, mean and
maximum are those of the midway arrival, halfway between the early and the
late arrival, which the 5% derates set apart. The SRAM clock pins are on a
branch of ``clk`` that leads the flip-flops on purpose.

.. list-table:: Clock insertion in ps (run ``closure``, functional constraints)
   :header-rows: 1

   * - clock pins
     - corner
     - pins
     - pin slew
     - min
     - mean
     - max
     - early mean
     - late mean
   * - ``clk`` flip-flops
     - SS
     - 12,449
     - 20.3
     - 305.1
     - 321.3
     - 343.5
     - 296.8
     - 345.7
   * - ``clk`` flip-flops
     - FF
     - 12,449
     - 10.4
     - 185.8
     - 198.9
     - 215.1
     - 184.7
     - 213.2
   * - SRAM clock pins
     - SS
     - 8
     - 20.3
     - 239.7
     - 245.0
     - 249.9
     - 227.6
     - 262.4
   * - SRAM clock pins
     - FF
     - 8
     - 10.4
     - 152.9
     - 154.8
     - 156.4
     - 144.3
     - 165.3
   * - ``axi_clk`` flip-flops
     - SS
     - 448
     - 16.9
     - 322.4
     - 328.0
     - 331.0
     - 304.2
     - 351.8
   * - ``axi_clk`` flip-flops
     - FF
     - 448
     - 7.9
     - 185.5
     - 190.2
     - 191.9
     - 177.1
     - 203.3

The top must treat each clock pin as a sink that already carries the mean
insertion of its flip-flops, 321.3 ps at SS and 198.9 ps at FF for ``clk``, so
that its tree reaches the registers inside when it reaches its own. The port
budgets count from that instant. The ``axi_clk`` tree inside the block is
6.8 ps longer than the ``clk`` tree at SS and 8.7 ps shorter at FF, which the
timing of the block covers, so both pins can be balanced to the ``clk``
figure. The SRAM branch does not enter the balance.

Port budgets
------------

Budgets are the largest external delays of the functional constraints, and
every minimum delay is zero. They count from the mean clock arrival at the
registers of the block, which the constraints take as the register nearest the
mean (``-reference_pin``) at each corner. With the tree of the top balanced as
above, that instant is the clock edge at the registers of the top. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

.. list-table:: Budgets of the functional constraints
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - equalizer stream (``eq_*``)
     - ``clk``
     - 380
     - 380
   * - derotated stream (``dr_*``)
     - ``clk``
     - 380
     - 380
   * - through bus (``thru_in_*``, ``thru_out_*``)
     - ``clk``
     - 510
     - 470
   * - AXI4-Lite (``s_axi_*``)
     - ``axi_clk``
     - 940
     - 940
   * - ``rst_n``
     - ``clk``
     - 380
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 940
     -
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - 380 (4,000 in shift)
     - 380 (4,000 in shift)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 380 (4,000 in shift)
     - 380 (4,000 in shift)

The reference instant lies 321.2 ps after the edge at the ``clk`` pin and
328.0 ps after the edge at the ``axi_clk`` pin at SS, and 198.9 ps and
190.2 ps at FF (run ``closure``). ``scan_en`` is held by case analysis in both
modes and is treated under Test.

The slack beyond each budget is what the block leaves to the top. Setup slack
can be spent outside the block on an input or output path. Hold slack is how far
before the reference instant an input may already change, and how much hold a
register outside may ask of an output.

.. list-table:: Port slack in ps (run ``closure``, functional constraints)
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``eq_*`` inputs
     - 174.0
     - 41.7
     - 334.4
     - 22.1
   * - ``eq_ready``
     - 275.8
     - 145.7
     - 412.4
     - 41.3
   * - ``dr_*`` outputs
     - 231.5
     - 105.6
     - 411.7
     - 37.6
   * - ``dr_ready``
     - 72.1
     - 41.9
     - 275.8
     - 25.1
   * - ``thru_in_*``
     - 124.6
     - 65.1
     - 254.4
     - 28.7
   * - ``thru_out_*``
     - 192.2
     - 93.4
     - 329.3
     - 23.6
   * - ``s_axi_*`` inputs
     - 425.2
     - 116.2
     - 650.4
     - 20.6
   * - ``s_axi_*`` outputs
     - 541.4
     - 154.2
     - 731.0
     - 74.9
   * - ``rst_n``
     - 305.3
     - 76.0
     - 406.2
     - 33.9
   * - ``axi_rst_n``
     - 487.7
     - 131.4
     - 677.8
     - 20.6
   * - ``scan_in``
     - 236.4
     - 59.1
     - 378.4
     - 27.8
   * - ``scan_out``
     - 294.6
     - 70.3
     - 425.7
     - 18.1

Sign-off gives an output no credit for the clock path that its reference
register shares with the register that launches it, so the whole window of the
``axi_clk`` source latency counts against the hold of the AXI outputs. The
least output hold at FF at sign-off is therefore 23.5 ps (``s_axi_rdata[9]``)
against the 74.9 ps of the table, and the top should count on the smaller
figure.

The timing views are written from constraints without the driving cells, with
one corner loaded in each session. They rest on the typical timing view of the
SRAM and are estimates. The hand-off view check (``make check-views``) holds
every arc of both views to the timing of the block itself at the ports within
5 ps. On the run ``closure`` every arc at FF agrees within 2.5 ps, and every
arc at SS but one within 5 ps. The SS view's hold arc for a falling
``dr_ready`` against ``clk`` is 213.5 ps, 5.5 ps above the 208.0 ps of the
layout, so the view asks more hold of the top than the block needs. The probe
of this arc (``make probe-views``) puts the whole difference on one cell of its
path: the view writer times the falling arc from ``B1`` to ``Y`` of the AO32x1
cell ``_069000_`` at about 28.4 ps, against the timer's 34.2 ps, and below what
each of the cell's seven Liberty arcs from ``B1`` gives at that transition and
load (34.3 to 47.9 ps). With the timer's delay assigned to that one arc, the
view equals the layout's figure at both corners. The error is the view
writer's, and it lies on the safe side for the top: 5.5 ps more hold at SS and
2.5 ps at FF than the block needs. Seven ports have no arc in the views or on
the layout. These are the unread address bits ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, the constant response bits ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, and ``scan_en``, which the functional constraints hold by
case analysis.

Through bus
-----------

The precoder's antenna-sample bus (512 data bits and 8 control bits) enters at
the south edge and leaves at the north edge exactly two ``clk`` cycles later,
unchanged. Its control bits are not decoded. Each ``thru_out`` pin lies at the
x of its ``thru_in`` pin. The largest offset measured over the 520 bits is
0.000 um (run ``closure``), so copies stacked from south to north join bit for
bit with straight wires, and the precoder's and the fronthaul block's pins line
up on the same x. The bus has no reset and passes data during both resets. Its
output is unknown until two clock edges after the clock starts.

Resets
------

Both resets are synchronous, active low, and registered once at their own
clock. Each therefore takes effect one cycle after its pin is sampled low and
ends at the edge that samples its pin high. An element or an AXI transfer
accepted in the cycle in which the pin is sampled low is lost. The top may
assert and release the resets in any order.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - outputs during the reset
     - outputs after the reset
   * - ``rst_n``
     - 2 ``clk`` cycles (1,882 ps)
     - ``eq_ready`` low from the edge that samples ``rst_n`` low.
       ``dr_valid`` and the tags ``dr_symbol``, ``dr_slot_start``,
       ``dr_last``, ``dr_ptrs`` and ``dr_subcarrier`` 0 from the next edge, so
       an element shown in the cycle between can still be taken. ``dr_data``
       undefined. The AXI outputs are not affected.
     - ``eq_ready`` may rise in the first cycle. ``dr_valid`` stays low until
       the first element leaves, and input is dropped until an element with
       ``eq_slot_start``.
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles (3,764 ps)
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready`` and ``s_axi_rvalid`` low from the edge that samples
       ``axi_rst_n`` low, ``s_axi_bresp`` and ``s_axi_rresp`` OKAY from the
       next ``axi_clk`` edge. ``s_axi_rdata`` holds its last value, except
       that a read accepted in the cycle in which the pin is sampled low loads
       it once. The core outputs are not affected.
     - The readies may rise in the first ``axi_clk`` cycle. The staged and
       committed registers hold their reset values.

``dr_data`` is unknown until the first element leaves and ``s_axi_rdata``
until the first read. Both are qualified by their valid. In the netlist each
``scan_out`` carries the output of the last flip-flop of its chain, also in the
functional mode, where the RTL ties it to 0.

Power
-----

The supplies ``VDD`` and ``VSS`` reach the block only through its M9 straps,
which are its power pins. The LEF blocks M9 everywhere else over the die, so
the grid of the top must land on these straps, from the layer above or with
M9 straps of its own on the same x. Signals use M2 to M7, and M8 and M9 carry
power only.

.. list-table:: Power pins (run ``closure``)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first centre x (um)
     - pitch (um)
     - y (um)
   * - ``VDD``
     - M9
     - 12
     - 1.600
     - 8.680
     - 20.000
     - 1.071 to 244.359
   * - ``VSS``
     - M9
     - 12
     - 1.600
     - 5.080
     - 20.000
     - 1.071 to 244.359

The M8 straps below them have the same width and pitch and run east to west,
``VDD`` from y 8.680 um and ``VSS`` from y 5.080 um. The die is 12.2688
pitches wide, so copies placed side by side at the die width shift the strap
pattern by 5.376 um from one copy to the next. At a placement pitch that is a
multiple of 20 um the copies share one pattern.

.. list-table:: Power on the workload (sign-off run of record)
   :header-rows: 1

   * - figure
     - value
   * - power, typical corner, 58.4 us workload
     - 86.3 mW
   * - SRAMs, counted at 5 mW each while accessed
     - 64.4 mW
   * - clock tree
     - 3.6 mW
   * - leakage
     - 1.1 mW
   * - static drop, worse rail (``VDD``)
     - 1.10% (7.72 mV of 700 mV)
   * - share of the specification's 3% limit
     - 37%
   * - mean supply current
     - 123 mA

The grid of the top must supply 123 mA to each copy, about 0.99 A for eight,
on the M9 straps. The drops of the levels add, so the drop of that grid at the
straps of a copy and the 1.10% inside it must stay within the limit of the chip
together. With a limit of 3% per rail for the chip, the grid of the top may
drop 1.90% (13.3 mV) at the straps.

Test
----

Every flip-flop is a scan flip-flop (``SDFH``) on one of 16 chains, and every
clock gate opens with ``scan_en``. In shift mode ``scan_en`` is 1 and both
clocks run at 100 MHz, and the shift constraints give every scan port 4,000 ps
in and out of the 10 ns period. Chain 15 holds the ``axi_clk`` flip-flops and
chains 0 to 14 the ``clk`` flip-flops, so no chain mixes clocks. Every chain
starts and ends in the west strip, with its first and last flip-flop between
x 1.2 and 15.4 um.

The ``SDFH`` has only an inverted output, so every stage inverts. The repairs
put inverters into some hops, but always an even number into one hop. The
flip-flop at place k of a chain, counted from 0 at ``scan_in``, therefore holds
the bit shifted in inverted k times, and a chain of odd length gives its bits
out inverted.

.. list-table:: Scan chains (run ``closure``)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - inverters in the hops
     - from ``scan_in`` to ``scan_out``
   * - 0
     - ``clk``
     - 829
     - 0
     - inverted
   * - 1
     - ``clk``
     - 830
     - 2
     - not inverted
   * - 2
     - ``clk``
     - 830
     - 16
     - not inverted
   * - 3
     - ``clk``
     - 830
     - 6
     - not inverted
   * - 4
     - ``clk``
     - 830
     - 2
     - not inverted
   * - 5
     - ``clk``
     - 830
     - 8
     - not inverted
   * - 6
     - ``clk``
     - 830
     - 2
     - not inverted
   * - 7
     - ``clk``
     - 830
     - 14
     - not inverted
   * - 8
     - ``clk``
     - 830
     - 6
     - not inverted
   * - 9
     - ``clk``
     - 830
     - 8
     - not inverted
   * - 10
     - ``clk``
     - 830
     - 18
     - not inverted
   * - 11
     - ``clk``
     - 830
     - 2
     - not inverted
   * - 12
     - ``clk``
     - 830
     - 2
     - not inverted
   * - 13
     - ``clk``
     - 830
     - 0
     - not inverted
   * - 14
     - ``clk``
     - 830
     - 4
     - not inverted
   * - 15
     - ``axi_clk``
     - 448
     - 0
     - not inverted

The scan stitch writes the chains in their stitched order to
``scan_chains.txt``. Once the clock trees are built, each chain is ordered
again so that neighbours share a leaf of the tree (Shawville-CPE floorplan and
clocking, Scan), and the final order is written to ``scan_order.txt``. Both
files are in the base results folder of the flow
(``build/flow/results/asap7/shawville_cpe/base/``), and the later stages keep
the final order. ``scan_order.txt`` is the chain order file of the hand-off,
which ``make handoff`` copies to
``build/handoff/shawville_cpe_scan_order.txt``. It has one line for each
flip-flop, with the chain number and the instance name, in shift order from
``scan_in``. The integration figures follow every hop of every chain in the
final database and found that order on the run ``closure``.

``scan_en`` is held by case analysis in both sign-off modes, at 0 in the
functional mode and at 1 in shift, so sign-off does not time its changes. The
layout constraints leave it free on ``clk`` with a budget of 380 ps, and with
them the run ``closure`` gives the ``scan_en`` paths 71.8 ps of setup and
51.9 ps of hold at SS, and 251.1 ps and 32.3 ps at FF. As far as the router's
timer shows, ``scan_en`` can therefore change within 380 ps of the reference
instant at the functional clock.

Margins
-------

.. list-table:: Worst slack in ps (run ``closure``, and sign-off run of record)
   :header-rows: 1

   * - mode, corner
     - ``clk`` setup
     - ``clk`` hold
     - ``axi_clk`` setup
     - ``axi_clk`` hold
     - sign-off setup
     - sign-off hold
   * - functional, SS
     - 14.9
     - 39.6
     - 420.9
     - 40.6
     - 27.8
     - 39.2
   * - functional, FF
     - 254.4
     - 13.1
     - 648.2
     - 14.4
     - 259.6
     - 12.7
   * - shift, SS
     - 5,511.1
     - 39.6
     - 5,483.2
     - 40.6
     - 5,486.8
     - 39.2
   * - shift, FF
     - 5,714.8
     - 13.1
     - 5,708.4
     - 14.4
     - 5,708.7
     - 12.7

The sign-off columns are the worst over both clocks. No endpoint fails in
either run.

The least hold at FF is on a shift path, from the output of a flip-flop to the
``SI`` pin of the next. At sign-off it has 12.7 ps in both modes, from
``u_derotator.round_tags[3]`` to ``u_derotator.saturate_tags[9]``. Flat timing
of the block inside its top reads hold some 4 to 6 ps worse than the block
alone, so the block is closed with at least 10 ps of hold at sign-off, and the
ECO stage buffers every end with less than 12 ps of hold by the router's
timer. On the run ``closure`` no endpoint of either clock has less than 10 ps
of hold by the router's timer in any of the six sessions, so none has less
than 6 ps either. A flat run should therefore leave every path at least 6 ps
of hold, which a flat run at FF in both modes must check.

Estimates and what was not run
------------------------------

The SRAM has a typical timing view only, which is used at SS and at FF with a
derate of 10% on its own delays. Every figure of a path into or out of an SRAM
is therefore an estimate, and so are the power and the drop, which count each
SRAM at 5 mW while it is accessed.

These were not run:

* flat timing of a copy inside a top, since no top exists yet,
* the typical corner in the integration figures, which cover SS and FF only,
* any timing of ``scan_en`` changes in the sign-off modes, and any at-speed
  capture, for which no constraints exist,
* dynamic drop and current density at the power pins.

The same holds for the 1.2 GHz grade. Its ``scan_en`` was timed only by the
layout's own constraints, at the shift period, and its integration figures
cover SS and FF only. It holds for the tall derivative too, whose ``scan_en``
was timed only by the layout's constraints, at the functional clock. No fix
has yet been made with its spare cells.
