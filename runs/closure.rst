Closure
=======

The layout of record ``core-via-rows`` passed sign-off but had been built
stage by stage, with markers of DRC rules that stock blocks do not break left
in the windows that its draw did not read, and 5.6 ps of hold at FF. The
closure run ``closure`` (flow of commit ``886912c``) mends these in the flow
and is rebuilt by one ``make signoff`` from a clean checkout. The RTL stays at
``abb0b5f``.

The committed flow was first rebuilt as it stood (``reference-build``, commit
``f47ea5d``). It gave the area, cell count and ECO buffers of
``core-via-rows`` again, and served as the start for each fix below.

DRC beyond the stock rules
--------------------------

Sign-off's DRC on ``tree-sizing`` had found markers of eight rules that stock
blocks do not break. The flow's deck was run over the whole GDS of
``reference-build`` and of ``closure`` in tiles of 25 um with a border of
1.5 um (``flow/drc_tiles.py``), since one run over the die had read only a
fifth of the deck's rules after 18 minutes. Both found markers of stock rules alone:

.. list-table::
   :header-rows: 1

   * - rule
     - ``reference-build``
     - ``closure``
   * - M4.S.5
     - 3,410
     - 3,430
   * - M5.S.5
     - 921
     - 889
   * - GATE.S.1
     - 121
     - 176
   * - M4.S.3
     - 81
     - 75
   * - M4.S.4
     - 17
     - 23

Rules broken inside the kit's own cells (LIG.S.4-5 and M1.S.2 in ``SDFH``,
V0.S.1, LIG.LISD.S.7, GATE.ACTIVE.S.4, and the via arrays' AUX.2 rules) are
found once a cell, whatever its instances, and are all of the stock list.
The SRAM's cell is empty in the GDS, so the flow's deck cannot see the SRAM's
pins and obstructions, which sign-off places from the LEF.

.. list-table::
   :header-rows: 1

   * - rule on ``tree-sizing``
     - markers
     - cause
     - outcome
   * - M4.S.2, line-end spacing of M4 (40 nm)
     - 632
     - the router ends each M4 wire on an SRAM pin at the pin's inner edge;
       the 24 nm pin is followed 24 nm further in by the macro's own M4
     - fixed: the ECO stage moves the end point of each of the 4,184 such
       wires so that it overlaps the pin by 6 nm and stands 42 nm off the
       macro's metal (``flow/sram_pin_ends.tcl``)
   * - M6.W.2, largest width of M6
     - 283
     - pads of the grid's stacks from M5 to M8 in the strips
     - fixed on ``core-via-rows`` (four rows of cuts)
   * - GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M5.W.5, M2.A.1, M3.A.1
     - 228, 28, 15, 4, 3, 2
     - not found; they stood in the channels beside decap cells, at the east
       edge and as single router shapes of that layout
     - absent from the whole die of ``reference-build`` and ``closure`` by
       the flow's deck, and from every window of the fourteen sign-off draws
       below

The markers of M4.S.2 sat at the pin edges of all four SRAM columns (x 74.5,
94.6, 161.0 and 181.1 um), between the wire's end and the obstruction, for
instance at (181.070 to 181.094, 103.296 to 103.320) on a pin of
``u_bank3``. The router's wire there ran from the via at x 180.945 to the
pin's centre with the usual extension of half its width. The rebuilt wires
differ from the routed ones in their end points alone (4,184 of the DEF's
path lines), and routing, LVS and sign-off's DRC pass on them.

Windows read by sign-off
------------------------

Sign-off's DRC reads 125 of the die's 625 windows of 9.8 um in a draw. On the
layout of ``closure`` it was run fourteen times: the whole run with the
default draw, and ``--only drc`` with ``--seed`` 2 to 14 (seeds 6 to 14 three
at a time with ``-j 4``, 16 to 20 minutes each). ``flow/drc_windows.py`` places each
window file of a run on the die's grid.

Each draw read 125 windows and found markers of stock rules alone, so the
drc check passed in all fourteen, with no rule beyond the stock list. The draws
favour windows with more shapes, and together they read 368 of the 625
windows (285 after five draws, 322 after eight, 348 after eleven). After five draws
they had read the windows on the pin edges of columns B and C (grid columns 9
and 16) in 19 and 18 of the SRAM field's 19 rows, and those of columns A and
D (grid columns 7 and 18) in 9 and 11, with no M4.S.2 marker in any draw. Most windows never read lie
over the SRAMs' interiors and in the empty strips along the die's edges. The
map shows the windows read after all fourteen draws (``#``), north at the top::

  #..#.#.######.#########..
  #.......########.##.....#
  #......###########.....#.
  .###.##.###########.####.
  ####.#.####.#.#####..###.
  ######.###.....###...####
  ####...###......###...###
  ####...###.....####..####
  ..##..#####...#.###..####
  ####.#.###......###...###
  ####..#####.....###.#.###
  ###....###..##..###...###
  ###.#####################
  ####.#.###...##.####.####
  ####.#.####.#...###...###
  #####.####.....####..####
  ######.#####..#.###.#####
  ####....###.....###...###
  ####.....#......##....###
  ##.#.#.#.#.....###....###
  ...#....####....##...#.##
  .........#########.#.....
  ....#....#...#...#.......
  #..#.....###.#.....#...##
  #.#.##################..#

Markers by rule and draw (the default draw is that of the recording run, which
the clean run repeated):

.. list-table::
   :header-rows: 1

   * - rule
     - default
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
     - seed 9
     - seed 10
     - seed 11
     - seed 12
     - seed 13
     - seed 14
   * - GATE.ACTIVE.S.4
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
     - 1
     - 0
   * - GATE.S.1
     - 55
     - 33
     - 44
     - 55
     - 33
     - 66
     - 55
     - 99
     - 33
     - 99
     - 66
     - 44
     - 44
     - 44
   * - LIG.LISD.S.7
     - 62
     - 70
     - 48
     - 12
     - 76
     - 58
     - 68
     - 54
     - 26
     - 34
     - 52
     - 78
     - 72
     - 76
   * - LIG.S.4-5
     - 5,288
     - 6,222
     - 6,073
     - 5,952
     - 5,771
     - 5,154
     - 5,766
     - 5,680
     - 6,073
     - 6,042
     - 5,545
     - 6,215
     - 5,806
     - 6,068
   * - M1.S.2
     - 5,650
     - 6,625
     - 6,428
     - 6,325
     - 6,126
     - 5,522
     - 6,173
     - 6,039
     - 6,459
     - 6,443
     - 5,875
     - 6,560
     - 6,151
     - 6,423
   * - M4.S.3
     - 28
     - 28
     - 27
     - 32
     - 29
     - 35
     - 32
     - 33
     - 33
     - 37
     - 19
     - 31
     - 29
     - 28
   * - M4.S.4
     - 10
     - 8
     - 5
     - 12
     - 9
     - 13
     - 10
     - 9
     - 13
     - 11
     - 9
     - 13
     - 11
     - 8
   * - M4.S.5
     - 1,914
     - 1,838
     - 1,868
     - 1,899
     - 1,954
     - 1,781
     - 1,874
     - 1,898
     - 1,987
     - 2,006
     - 1,854
     - 1,999
     - 1,845
     - 1,829
   * - M5.S.5
     - 499
     - 439
     - 488
     - 520
     - 470
     - 384
     - 439
     - 485
     - 479
     - 475
     - 472
     - 448
     - 365
     - 416
   * - V0.S.1
     - 68
     - 107
     - 85
     - 71
     - 98
     - 91
     - 84
     - 84
     - 74
     - 77
     - 72
     - 114
     - 97
     - 113
   * - V2.M3.AUX.2
     - 6,589
     - 6,722
     - 7,004
     - 6,507
     - 6,598
     - 6,617
     - 7,101
     - 6,813
     - 6,892
     - 7,048
     - 6,830
     - 7,074
     - 6,698
     - 6,983
   * - V4.M5.AUX.2
     - 14,364
     - 14,590
     - 15,148
     - 14,346
     - 14,464
     - 14,626
     - 15,134
     - 14,904
     - 14,890
     - 14,900
     - 14,618
     - 15,096
     - 14,560
     - 14,752
   * - V5.M6.AUX.2
     - 10,980
     - 10,846
     - 10,863
     - 11,557
     - 10,818
     - 10,010
     - 10,411
     - 10,841
     - 10,836
     - 11,485
     - 10,822
     - 11,139
     - 10,347
     - 10,127
   * - V7.M8.AUX.2
     - 918
     - 955
     - 993
     - 905
     - 939
     - 856
     - 946
     - 880
     - 910
     - 906
     - 957
     - 976
     - 919
     - 971
   * - all, every rule of the stock list
     - 46,425
     - 48,484
     - 49,075
     - 48,193
     - 47,385
     - 45,214
     - 48,094
     - 47,819
     - 48,705
     - 49,564
     - 47,191
     - 49,788
     - 46,945
     - 47,838


Hold margin and hold buffers
----------------------------

Sign-off read 5.6 ps of hold at FF on ``core-via-rows``, and flat timing of a
block in its top reads hold 4 to 6 ps worse. The hold margin of the repair
after the clock tree rose from 5 to 15 ps, and the ECO stage now repairs every
end under 12 ps, not under 0, at both corners on the extracted layout.

The 8,463 hold buffers of ``reference-build`` were counted by the end they
feed (``flow/report_hold_buffers.tcl``). Shift paths into ``SI`` took more
than half. The chains had been stitched by place before the tree existed, so
that neighbours often sat on different leaves. Once the tree is built, each
chain now keeps its flip-flops and ends and is ordered leaf by leaf along its
loop (``flow/scan_reorder.tcl``). Chains 0 to 14 change leaf 48 to 115 times
over 829 or 830 flip-flops, and chain 15 35 times over 448. A shift path
within one leaf needs no buffer.

.. list-table::
   :header-rows: 1

   * - hold buffers by class
     - ``reference-build``
     - ``closure``
   * - scan shift into ``SI``
     - 4,484 (53.0%)
     - 1,514 (24.0%)
   * - input port to flip-flop
     - 2,497 (29.5%)
     - 2,860 (45.3%)
   * - flip-flop to flip-flop
     - 1,116 (13.2%)
     - 1,507 (23.9%)
   * - into an SRAM
     - 210 (2.5%)
     - 259 (4.1%)
   * - to an output port
     - 150 (1.8%)
     - 164 (2.6%)
   * - shared by shift and function
     - 6
     - 4
   * - all
     - 8,463
     - 6,308

The chains keep their 16 ends by the west pins and their balance (829 to 830
flip-flops, chain 15 448 on ``axi_clk``), and the scan flush check shifts all
16 through the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - ``core-via-rows``
     - ``closure``
   * - hold at FF, sign-off, both modes
     - +5.6 ps
     - +12.7 ps
   * - hold at SS, sign-off
     - +26.3 ps
     - +39.2 ps
   * - setup at SS, sign-off
     - +29.6 ps
     - +27.8 ps
   * - placed cells
     - 66,434
     - 63,188
   * - cell area, sign-off
     - 9,904.1 um2
     - 9,712.9 um2
   * - global route, gcell edges over capacity
     - 4 (4 tracks)
     - 7 (7 tracks, all with free tracks)
   * - detailed route violations
     - 0
     - 0
   * - ECO stage, hold buffers added
     - 142
     - 154

The higher margin cost 1.8 ps of setup and three more gcell edges at global
route, and the new order more than paid for its buffers.

Stages redone by content
------------------------

``flow/flow.mk`` judged a stage stale when a hook was newer than its
database. Each stage now keeps the hash of its hooks and settings beside its
database (``*.inputs``), synthesis and the ECO stage follow stamps of their
inputs' content, and the hooks that the flow's own make lists as
prerequisites (macro placement, grid, global route layers) are read from
copies that take a new date only when their content changes. With a built
layout, touching every tracked file and running ``make eco`` again took 16 s
and redid no stage; before, it redid every stage from the floorplan.

Clean run
---------

A clean clone of commit ``886912c``, with ``build/`` a new empty folder, ran
``make signoff SIGNOFF_FLAGS=--release`` in one go (flow at 8 threads,
sign-off with ``-j 4``, 44 minutes). The flow rebuilt every stage from
synthesis to the ECO stage and GDS, and its final DEF has the SHA-256 of the
DEF that the recording run had read (``7e4369e2...``), so the layout is the
one whose figures stand in ``runs/signoff.csv``. Sign-off then ended::

  PASS  slack        36 of 36 items passed, 418 s
  PASS  drc          3 of 3 items passed, 2403 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=9712.9 wire_length_um=7.0844e+05 power_mw=86.345 period_ns=0.941 setup_slack_ns=0.027754 hold_slack_ns=0.012734 ...
  SIGNOFF PASS shawville_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks that ``make signoff`` runs after it::

  CHECK floorplan PASS utilization 52.14%, aspect 1.0002, 8 SRAMs, 16 chains of 829 to 830 flip-flops
  CHECK through_bus PASS 520 of 520 bits pass through two flip-flops with buffers only
  CHECK slvt_share PASS 0.00% SLVT of 63188 cells
  CHECK port_skew PASS SS clk 17.8 ps over 1482, axi_clk 4.0 ps over 96; FF clk 13.0 ps over 1482, axi_clk 2.4 ps over 96
  CHECK acc_loop_slack PASS SS setup +44.3 ps, hold +41.8 ps; FF setup +448.3 ps, hold +14.2 ps
  CHECK clock_slew PASS SS/func worst 55.5 ps at clkbuf_leaf_5__014503_/A over 15399 pins, limit 60.0 ps; ...
  CHECK scan_flush PASS chains 16 chains of 448 to 830 flip-flops; simulation 16 chains shifted, 1536 bits compared
  CHECK fourstate PASS 12 controls known for 389 cycles from reset

The recording run (``--record``, on the same layout built in the working
checkout) had given SIGNOFF PASS with the record check not applicable, and
wrote ``runs/signoff.csv`` at ``886912c``. Slacks of sign-off on the layout, in
ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - output hold
   * - func, SS
     - +27.8
     - +39.2
     - +100.5
   * - func, FF
     - +259.6
     - +12.7
     - +23.5
   * - shift, SS
     - +5,486.8
     - +39.2
     - +100.5
   * - shift, FF
     - +5,708.7
     - +12.7
     - +23.5

``make handoff`` then built the views from that layout, and ``make
check-views`` passed the LEF, the names and every timing arc but the one
listed below. The equivalence check proved the routed netlist of the layout
equal to the RTL with ``scan_en`` at 0 (log excerpt with the tool notes,
tools/logs).

The hand-off view check's miss stands in ``signoff/pending`` as the
project's own row ``views``. ``signoff run --release`` on the same layout with
that row gave SIGNOFF PASS again (29 passed, 5 not applicable).

In ``runs/runs.csv`` the row ``reference-build`` gives the flow's own timing
of the extracted layout, which equals that of ``core-via-rows``; the other
rows give sign-off's.

Not run or not met
------------------

* The hand-off view check fails on one arc of 5,828: the SS view's hold arc
  for a falling ``dr_ready`` is 5.5 ps above the block's own timing. The
  probe below puts the gap on one cell arc that the view writer times apart
  from the timer.
* The unbounded proof that the phase unit's result queue is never written was
  undecided (Shawville-CPE verification, Coverage and mutants).
* The flow's deck cannot check the SRAMs' pins, whose GDS cell is empty; only
  sign-off's windows, which place them from the LEF, do.

Probe of the view arc
---------------------

``make probe-views`` was run on this layout after ``make check-views``, at
commit 80ff374 with the probe scripts of the commit that follows it. With the
derates removed, it writes the view for a falling ``dr_ready`` as it is and
again after each cell arc of the worst hold path, from the port on, is
assigned the timer's own delay. The worst path ends at
``u_derotator.u_output_queue.head[1]$_DFFE_PP_/D`` at both corners::

  SS: timer (no derate): 185.90 ps
  view                ps       gap  cell arcs given the timer's delay, from the port on
  none.lib        191.71     +5.81
  upto1.lib       191.71     +5.81  input42/A>input42/Y:fall:...BUFx3_ASAP7_75t_R:25.257
  upto2.lib       191.71     +5.81  _055671_/A>_055671_/Y:fall:...OR2x2_ASAP7_75t_L:30.424
  upto3.lib       191.71     +5.81  _055675_/B>_055675_/Y:fall:...AND2x2_ASAP7_75t_R:39.953
  upto4.lib       185.90     +0.00  _069000_/B1>_069000_/Y:fall:...AO32x1_ASAP7_75t_R:34.232
  FF: timer (no derate): 131.32 ps
  none.lib        133.93     +2.61
  upto3.lib       133.93     +2.61  _055675_/B>_055675_/Y:fall:...AND2x2_ASAP7_75t_R:19.777
  upto4.lib       131.32     +0.00  _069000_/B1>_069000_/Y:fall:...AO32x1_ASAP7_75t_R:16.225

The whole gap lies in the falling arc from ``B1`` to ``Y`` of ``_069000_``.
The view writer gives it about 28.4 ps at SS where the timer gives 34.2 ps.
Read at that input transition (27.0 ps) and load (0.65 fF), the cell's
Liberty arcs from ``B1`` to a falling ``Y`` give 34.3 ps (``!A1 !A2 !A3 B2``)
to 47.9 ps, so no arc of the cell is as fast as the view writer's figure. The
same session without parasitics shows the same 5.5 ps gap on this path, so the
wire model is not its cause. Assigning the timer's delay to that one arc in
the hand-off session would pass the check, but it would also fix the arc's
delay against the port transitions that the view's table sweeps, so the
hand-off views are written as before and the miss stays listed.

Rebuild and release run at commit 3cd292e
-----------------------------------------

``make equivalence-final`` had written its routed netlist over the ECO
stage's ``6_final.v``, so ``make check-views`` run after it found the hand-off
netlist differing from the final one. Since commit 3cd292e it writes its
netlists into ``build/flow/equivalence-final-netlists``. The change touched a
file that the clock-tree stage hashes, so ``make eco`` in the working checkout
redid the clock trees, routing and final stage (1.5 minutes). The base
stage's final database and SPEF came out byte for byte as before, so the ECO
stage stood. With its stamp removed it ran again, and its DEF
(``7e4369e2...``), netlist and SPEF equal those of the clean run of
``886912c``. ``make handoff``, ``make check-views`` (names, LEF and both
timing sessions pass, the liberty part fails on the one arc above alone) and
``make -f flow/flow.mk equivalence-final`` (equivalent, and ``6_final.v``
left as the ECO stage wrote it) followed.

Before that rebuild, ``signoff run signoff/shawville_cpe.toml --release -j 8``
on this layout, with ``signoff/pending`` holding only the row ``views`` as
worded at commit ed46869, took 22 minutes and ended::

  SIGNOFF PASS shawville_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
