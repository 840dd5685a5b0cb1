Release 1.2 ECO
===============

Release 1.2 gates the clock of each SRAM with its own access, as a power ECO
on the routed database of release 1.1 (run ``eco1``). ``make eco2`` rebuilds
release 1.0 and the release 1.1 ECO from the committed files, checks that
their DEFs still have the signed-off SHA-256 (``7e4369e2...`` and
``85658ceff728...``), and runs the ECO stage into
``build/flow/results/asap7/shawville_cpe/eco2``. The figures below come from
that stage, from its sign-off run and from the runs named with them.

The reason
----------

Sign-off's instance list of release 1.1 was read before the RTL patch was
written. The breakdown below is made from the same sign-off run of record
(``build/signoff/eco1-record``, DEF SHA-256 ``85658ceff728...``) with ``make
power-breakdown-eco1 POWER_RUN=build/signoff/eco1-record``
(``scripts/power_breakdown.py``). The SRAM view
charges 1.345 pJ at every clock edge whether or not ``ce_in`` is set, and
every SRAM clock pin toggled in every cycle.

.. list-table:: Power of release 1.1 on the workload (58.4 us, sign-off run ``eco1-record``)
   :header-rows: 1

   * - part
     - mW
     - share
   * - SRAM internal power (clock pins), eight SRAMs
     - 22.889
     - 26.5%
   * - SRAM switching and leakage
     - 1.502
     - 1.7%
   * - sign-off's fixed power, 5 mW for each SRAM
     - 40.000
     - 46.3%
   * - clock tree (1,107 clock buffers and 141 clock gates)
     - 3.586
     - 4.2%
   * - rest of the logic (sequential 7.012, combinational 11.358)
     - 18.370
     - 21.3%
   * - total (``power_mw``)
     - 86.346
     - 100%

Each SRAM took 2.860 to 2.861 mW of internal power, against 0.023 to
0.128 mW of switching. The fixed 40 mW and the SRAMs' switching and leakage do
not depend on the SRAM clock. Of what a change can recover, the SRAM clock pins
are the largest share, ahead of the rest of the logic (18.4 mW, spread over
about 48,000 cells) and the clock tree (3.6 mW). This is the reason for the
RTL change.

The change
----------

``eco/rtl-eco2.patch``, applied after release 1.1's patches, puts a
``clock_gate`` into ``sram_bank``. Its enable is the registered ``access``,
which also drives ``ce_in``, and ``scan_en`` opens it. The model and the
testbench are release 1.1's. On the patched copy the testbench passes in RTL
and on both netlists (sign-off's ``bench`` and ``gatesim``), coverage is 99.3%
of lines and 99.2% of branches, and 29 of 30 mutants and 18 of 20 in control
logic are caught, with the same three survivors in the phase unit as in
release 1.1 (``make eco2-test``). None of the 50 drawn mutants was set aside
as idle SRAM pins. The testbench cannot see a gate held open (design review
ER-7), so ``make prove-eco2`` proves on the patched ``sram_bank`` that, with
``scan_en`` low, the SRAM clock rises exactly at the ``clk`` edges that end a
cycle with ``access`` set (SBY, ``abc pdr``, unbounded, under a second), and
``make prove-eco2-fault`` shows the proof failing on a copy with the gate held
open and on one whose gate opens with the request a cycle early.

The ECO stage
-------------

``flow/eco2.tcl`` finds the SRAM clock branch of release 1.0 by query from the
eight SRAM clock pins: each pin is driven by a ``BUFx12f`` of its own, and the
four buffers of a channel by one channel buffer on a ``clk`` tree net. Any
other structure stops the stage, which ``make eco2-fault-structure`` shows on
release 1.2's own database ("sram_clock_west15106 is not fed by a channel
buffer"). An ``ICGx4``, the size of every released gate, goes beside each
SRAM's buffer, outside the SRAMs' halos. It takes its clock from the channel
net that fed the buffer and drives the buffer's input alone, so the buffer
keeps driving the 25 fF pin (design review ER-6). Its enable is the ``access``
net on ``ce_in``. Only the gates move in legalization, with two free sites on
each side. No released cell was moved, resized or removed.

The gates cost the lead. Channel by channel, with the gates in and the
released taps, the lead by release 1.0's rule (the mean clock arrival of all
2,128 launching flip-flops against the mean of the channel's SRAM clock pins,
both midway between early and late arrival, as release 1.0's tree step reads
them) fell to 32.8 ps (west) and 35.6 ps (east) at FF. Each channel buffer was then
tried on every inner ``clk`` tree net early enough, as in release 1.0, and
the one with the least lead at FF above 45 ps, an edge under 50 ps at its
input, and no other branch of that net moved by more than 6 ps, was kept.
The launching flip-flops and the tree nets keep their wires, so their arrivals
are read on release 1.1's extracted SPEF, and only the branch from the tree net
down to the SRAM pins is estimated::

  eco2: sram_clock_west15110 from clknet_5_0__f_clk with the gates, lead 54.0 ps at SS and 32.8 ps at FF
  eco2:   on clknet_3_0__f_clk (BUFx24_ASAP7_75t_L, 54.4 um away): lead 93.5 ps at SS and 54.8 ps at FF, input edge 46.8 ps, other branches later by 5.0 ps
  eco2:   on clknet_3_2__f_clk (BUFx24_ASAP7_75t_L, 96.4 um away): lead 93.9 ps at SS and 51.8 ps at FF, input edge 45.8 ps, other branches later by 10.7 ps
  eco2: sram_clock_west15110 moved from clknet_5_0__f_clk to clknet_3_0__f_clk, lead 93.5 ps at SS and 54.8 ps at FF, 46.8 ps edge at its input
  eco2: sram_clock_east15115 from clknet_4_0__f_clk with the gates, lead 63.9 ps at SS and 35.6 ps at FF
  eco2: sram_clock_east15115 moved from clknet_4_0__f_clk to clknet_3_2__f_clk, lead 110.1 ps at SS and 65.7 ps at FF, 18.2 ps edge at its input

No candidate gave the east channel a lead between 43.0 and 65.7 ps at FF. The
gates' test enables are chosen from the scan enable tree by timing, since each
gate's early clock leaves less setup time at ``SE`` than the other gates have:
each gate takes the nearest net of true polarity that gives its ``SE`` 15 ps of
setup at SS on estimated wires without a setup miss behind that net.

The 27 nets that the change touched (8 gated clocks, 8 ``access`` nets, the 2
channel nets, the 4 tree nets that the channel buffers left and joined, and 5
scan enable nets) were routed in a session of their own with every other net
held, as in release 1.1 (``flow/eco1_route.tcl``). The first try left three
end-of-line markers on M2 between the enables of the gate beside
``sram_clock_west15106``. The router now names the cells at any marker it
leaves, and the next try frees the released nets over them::

  eco2 route 1: no clean way into a pin of u_symbol_buffer.u_bank0.u_sram_gate.u_icg, tried again with the nets over it free
  eco2 route: 27 nets listed, 6 in the way, 68858 held
  eco2 route: 33 nets routed, none open and no router violation left
  eco1 splice: 33 of 33 nets carry the router's wiring, 68858 other nets unchanged, 0 changed

``flow/eco2_finish.tcl`` then extracts the routed design and judges setup and
hold at every end, the hold of the 2,128 SRAM inputs and of the read
registers, and each SRAM's lead, at both corners. Nothing missed, so no hold
buffer was added. The router ends each new ``ce_in`` wire at the pin's inner
edge, so the released stage's wire-end step (``flow/sram_pin_ends.tcl``) runs
again; it moved the 8 ends of the rerouted ``ce_in`` nets, and the stage checks
that the 4,176 other nets on SRAM pins keep their wires shape for shape. Fill,
extraction, the final report and the GDS follow as in release 1.1.

SRAM clock lead
---------------

``make final-timing-eco2`` reads both releases' final layouts with
``flow/report_final.tcl``, one corner a session, with the functional
constraints and the late arrivals, the measure of release 1.0's 50.5 ps. The
lead of each SRAM is taken over the mean of all 2,128 launching flip-flops and
over the 266 that launch into that SRAM.

.. list-table:: SRAM clock lead in ps, over all launching flip-flops (over its own), and hold in ps
   :header-rows: 1

   * - SRAM
     - lead at FF, 1.1
     - lead at FF, 1.2
     - lead at SS, 1.1
     - lead at SS, 1.2
     - input hold at FF, 1.1 / 1.2
     - read register hold at SS, 1.1 / 1.2
   * - bank 0
     - 48.9 (54.6)
     - 55.8 (62.4)
     - 82.5 (90.7)
     - 96.9 (105.2)
     - 43.3 / 46.5
     - 71.7 / 52.9
   * - bank 1
     - 49.3 (39.2)
     - 56.3 (45.7)
     - 83.0 (73.6)
     - 97.9 (88.5)
     - 28.0 / 34.5
     - 64.6 / 51.3
   * - bank 2
     - 51.8 (50.0)
     - 66.4 (64.1)
     - 92.9 (89.0)
     - 112.4 (108.5)
     - 26.8 / 43.7
     - 74.3 / 55.8
   * - bank 3
     - 52.2 (51.1)
     - 68.9 (67.3)
     - 93.4 (88.6)
     - 115.6 (110.8)
     - 28.1 / 47.1
     - 79.1 / 58.5
   * - bank 4
     - 48.8 (51.8)
     - 56.0 (59.9)
     - 82.5 (89.0)
     - 97.1 (103.6)
     - 40.0 / 43.5
     - 78.4 / 61.7
   * - bank 5
     - 49.4 (54.2)
     - 56.5 (62.1)
     - 83.1 (90.7)
     - 98.2 (105.8)
     - 39.7 / 43.0
     - 77.8 / 54.0
   * - bank 6
     - 51.4 (53.3)
     - 66.7 (68.0)
     - 92.5 (93.2)
     - 112.8 (113.5)
     - 31.3 / 48.8
     - 56.6 / 26.8
   * - bank 7
     - 52.5 (50.1)
     - 69.4 (66.5)
     - 93.8 (88.8)
     - 116.4 (111.4)
     - 27.3 / 46.4
     - 60.0 / 28.3
   * - mean of the pins
     - 50.5
     - 62.0
     - 88.0
     - 105.9
     - 26.8 / 34.5 (worst)
     - 56.6 / 26.8 (worst)

Every SRAM now leads by at least 45 ps at FF, over all launching flip-flops
and over its own; bank 1's lead over its own 266 flip-flops was 39.2 ps in
release 1.1. No hold buffer stands in series on an SRAM input. Traced back
through inverters too (``flow/tall/report_sram_inputs.tcl``, release 1.4),
259 of the 2,128 SRAM inputs lie behind a hold buffer that release 1.0's tree
stage put on the register ahead of an inverter, and releases 1.1 and 1.2 keep
them; the count of buffers in series stopped at the inverter. The larger lead of the east
channel (112.8 ps at SS on bank 6) takes the read registers' hold at SS from
56.6 to 26.8 ps, so the read registers would miss hold at about 140 ps of lead
at SS; sign-off reads the same path at 25.6 ps (``hold/func/SS``, bank 6
``rd_out[97]``). A tap that gave the west channel 145.9 ps at SS was seen to
break that hold by up to 8.6 ps (see below).

Sign-off
--------

``signoff/shawville_cpe-eco2.toml`` includes the locked limits, names the
patched copy's design description and synthesis, and holds a ``[frozen]``
table whose start is release 1.1's final DEF, keeping ports, pins, pin order,
outline and placement. Netlist and logic are left out because the gates are
new cells at the macros' clock pins, ``clock_tree`` because the gates join the
tree and the channel buffers change taps, and ``base_layers`` because the
gates need places and wires. Its goals are derived in the file from the
change: at most 24 cells (8 gates and two hold buffers for each enable), 60
nets routed again (about 30 touched nets and as many again) and no cell
removed, and ``power_mw`` at most 70.

From a clean checkout of commit ``41028af`` with ``build/`` empty, ``make
signoff-eco2 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` rebuilt releases 1.0 and
1.1 to their signed-off DEFs, ran the stage to the same DEF byte for byte
(``ffb5674db2ee...``) and gave SIGNOFF PASS under the release bars (30 passed,
4 not applicable, the record check holding the run to the recorded row), with
all eight own checks passing, in 31 minutes::

  PASS  frozen       5 of 5 items passed, 175 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shawville_cpe-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK clock_slew PASS SS/func worst 55.6 ps at clkbuf_leaf_5__014503_/A over 15433 pins, limit 60.0 ps; ...

The clock-slew check read
55.6 ps at SS as the worst of 15,433 tree pins, the gates' and the SRAM pins
included; ``make final-timing-eco2`` puts the worst edge at 30.2 ps on the SRAM
clock pins and 21.6 ps on the gates' pins (design review ER-6).

Before that, ``signoff run signoff/shawville_cpe-eco2.toml -j 8`` on the stage's layout
(DEF SHA-256 ``ffb5674db2ee...``) passed every check but ``record``, which
needs a recorded row. The run with ``--record`` (``build/signoff/eco2-record``)
wrote the row ``shawville_cpe-eco2`` of ``runs/signoff.csv``::

  PASS  frozen       5 of 5 items passed
  PASS  goals        10 of 10 items passed

.. list-table:: Before and after (sign-off runs ``eco1-record`` and ``shawville_cpe-eco2``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS / TT / FF
     - +27.7 / +205.3 / +260.0 ps
     - +31.1 / +204.4 / +259.0 ps
   * - hold, func, SS / TT / FF
     - +39.2 / +23.1 / +12.7 ps
     - +25.6 / +23.1 / +12.7 ps
   * - setup, shift, SS / TT / FF
     - +5,485.9 / +5,630.1 / +5,709.1 ps
     - the same
   * - hold, shift, SS / TT / FF
     - +39.2 / +23.1 / +12.7 ps
     - +25.6 / +23.1 / +12.7 ps
   * - power on the workload
     - 86.35 mW
     - 65.39 mW
   * - internal, switching, leakage
     - 34.56, 10.72, 1.06 mW
     - 13.91, 10.41, 1.06 mW
   * - macros (SRAMs with the fixed 40 mW)
     - 64.39 mW
     - 43.61 mW
   * - clock tree
     - 3.59 mW
     - 3.45 mW
   * - static drop, ``VDD``
     - 1.10%
     - 1.11%
   * - cells added, removed, resized, moved
     - 174, 0, 0, 0 (against release 1.0)
     - 8, 0, 0, 0
   * - nets routed again
     - 236 (against release 1.0)
     - 32
   * - placed cells
     - 63,362
     - 63,370
   * - clock skew, clock slew (sign-off)
     - 41.1 ps, 31.9 ps
     - 35.0 ps, 31.9 ps

The stage routed 33 nets: the 27 it touched and 6 released nets over the gate
beside ``sram_clock_west15106``. Sign-off counts 32 nets routed again.

Power after the change
----------------------

``make power-breakdown-eco2`` on the sign-off run:

.. list-table:: Power of release 1.2 on the workload (58.4 us, sign-off run ``shawville_cpe-eco2``)
   :header-rows: 1

   * - part
     - mW
     - share
   * - SRAM internal power (clock pins), eight SRAMs
     - 2.319
     - 3.5%
   * - SRAM switching and leakage
     - 1.502
     - 2.3%
   * - sign-off's fixed power, 5 mW for each SRAM
     - 40.000
     - 61.2%
   * - clock tree (1,107 clock buffers and 149 clock gates)
     - 3.450
     - 5.3%
   * - rest of the logic (sequential 6.970, combinational 11.359)
     - 18.329
     - 28.0%
   * - total (``power_mw``)
     - 65.391
     - 100%

.. list-table:: Each SRAM against its accesses (62,033 cycles of 0.941 ns)
   :header-rows: 1

   * - SRAM
     - accesses
     - clock pin toggles, 1.1 / 1.2
     - internal mW, 1.1 / 1.2
     - internal pJ per access, 1.1 / 1.2
   * - banks 0 to 3, each
     - 6,656 (10.73%)
     - 124,066 / 13,312
     - 2.861 / 0.309
     - 25.09 / 2.71
   * - bank 4
     - 6,472 (10.43%)
     - 124,066 / 12,944
     - 2.861 / 0.301
     - 25.81 / 2.71
   * - banks 5 and 6, each
     - 6,144 (9.90%)
     - 124,066 / 12,288
     - 2.861 / 0.286
     - 27.18 / 2.71
   * - bank 7
     - 4,512 (7.27%)
     - 124,066 / 9,024
     - 2.860 / 0.210
     - 37.01 / 2.71

Each SRAM clock pin now toggles twice for each access and never otherwise, and
each SRAM's internal power follows its access count at 2.71 pJ an access. The
gates take 0.7 to 0.9 uW each. The power fell by 20.96 mW to 65.39 mW, under
the target of 70 mW, and the mean supply current at 0.7 V from 123 to 93 mA.

DRC over the change
-------------------

``make drc-windows-eco2`` lists the windows of sign-off's 25 by 25 grid that
the change touches (``flow/change_windows.tcl``, from the 8 gates and the
wires of the 33 nets routed again in the final database) and which of them each
sign-off draw on the release 1.2 layout read (``flow/drc_windows.py``). The
change touches 57 windows: the gates and the ``ce_in`` ends in the
mid-channel (rows 11 to 13), the new route of ``clknet_3_0__f_clk`` along row
17 to the west channel, and the tree nets of the east channel down column 16.
Which windows a draw reads depends on its seed alone, so seeds were chosen by
the windows they had read on earlier layouts and, for seeds above 14, by their
window files.

.. list-table:: Sign-off DRC draws on the release 1.2 layout (``--only drc --seed N``)
   :header-rows: 1

   * - draw
     - windows of release 1.2's change read
     - markers against the same draw on release 1.1
   * - default (in the sign-off run)
     - 20
     - M4.S.5 +6, M5.S.5 +2, V0.S.1 +3, V5.M6.AUX.2 +22
   * - seed 10
     - 23
     - not drawn on release 1.1
   * - seed 8
     - 17
     - not drawn on release 1.1
   * - seed 5
     - 22
     - M4.S.5 +4, M5.S.5 +2, V0.S.1 +2, V5.M6.AUX.2 +14
   * - seed 6
     - 13
     - M4.S.5 +4, M5.S.5 +2, V0.S.1 +3, V5.M6.AUX.2 +17
   * - seed 11
     - 18
     - not drawn on release 1.1
   * - seeds 16, 18, 19
     - 20, 20 and 23, none of them new; they were drawn for release 1.1's
       windows (0,21), (1,16) and (0,16)
     - not drawn on release 1.1

Every draw passed, with markers of the stock rules alone. The nine draws read
48 of the 57 windows. Against release 1.0's draws of seeds 10 and 8, the counts
rose in the same stock rules and in LIG.S.4-5 and M1.S.2 (release 1.1's
flip-flops). V0.S.1 lies inside the ``ICGx4``'s own layout.

The other nine windows, (4,17), (5,17), (6,17), (10,17), (11,17), (12,16),
(12,17), (13,16) and (15,16), lie on the new route of ``clknet_3_0__f_clk`` and
are read by no seed drawn. ``make drc-tiles-eco2`` ran the flow's deck
(``flow/drc_tiles.py`` with the platform's KLayout deck) over the eleven 25 um
tiles that hold them, rows 6 and 7 from column 1 to 5 and tile (6, 6), on the
GDS of both releases::

  11 tiles of 25 um over 245.376 x 245.430 um        (release 1.1 | release 1.2)
    M4.S.5                   302  |  302
    M5.S.5                   118  |  120
    M4.S.3                     8  |    8
    M4.S.4                     4  |    4

Inside those tiles only M5.S.5, a stock rule, changed (by 2). The rules broken
inside cells' own layouts are the same in both. The flow's deck cannot see the
SRAM pins, since the SRAM's GDS cell is empty, but no SRAM pin lies in those
tiles; the windows with the rerouted ``ce_in`` ends at the SRAM pins were read
by sign-off's draws.

The three windows of release 1.1's change at the west edge that no earlier
draw had read, (0,16), (1,16) and (0,21), were read by seeds 19, 18 and 16 on
the release 1.2 layout, which holds release 1.1's change unchanged. All three
draws passed with markers of the stock rules alone. With the five draws on
release 1.1's own layout, every one of the 23 windows that
``flow/change_windows.tcl`` finds for release 1.1's change (its 174 cells and
the 239 nets of its stage's record) has now been read by a sign-off draw.

What failed on the way
----------------------

* The first gate beside the west channel left three end-of-line markers on M2
  between its two enables, with two free sites on each side of it. The retry
  that frees the nets over a cell was extended to cells at leftover markers.
* By release 1.0's rule alone both channel buffers went to
  ``clknet_3_2__f_clk``, whose driver stands 96 um from the west channel. Its
  other leaf buffer then arrived 22.8 ps later once routed (10.7 ps on the
  estimate) and four shift paths into bank 0's read register missed hold by
  up to 3.5 ps. The 6 ps bound on moving other branches was added.
* A bound of 3 ps took the west channel to ``clknet_2_0_0_clk``, 145.9 ps of
  lead at SS, and 92 read-register ends of the west banks missed hold by up to
  8.6 ps.
* The gates' test enables were first taken from the nearest scan flip-flop,
  then from the bank's own gates, and missed setup at ``SE`` by up to 57 and
  22 ps at SS against the gates' early clock. They are now chosen by timing.
* The estimated lead read bank 1's launching flip-flops 13 ps late at FF, so
  bank 1 came out at 42.9 ps over its own flip-flops once routed where the
  estimate gave 52.6 ps. The arrivals of the launching flip-flops and of the
  tree nets are now read on the released extracted SPEF, and the rule uses
  release 1.0's mean over all launching flip-flops.
* A loop variable of the candidate search overwrote the list of net pins that
  tells the stage which nets it touched, and every net was routed again. The
  stage now stops if more than 100 nets changed.

What was not checked
--------------------

* The lead is measured at the late arrival of each corner, with the
  functional constraints, on the flow's extraction. Sign-off reads hold at the
  SRAM inputs and at the read registers but reports the lead itself nowhere.
* The SRAM has a typical view only, so every SRAM path of both releases is an
  estimate.
* The proof covers the patched RTL with ``scan_en`` tied low and the cell's
  behavioural model, not its timing; the routed netlist is held to that RTL by
  the equivalence check (``make equivalence-eco2``, EQUIVALENT).
