Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was fixed in the plan, and each has a test or run in the
project. A second set of cases, found later by reading the plan and the
requirements, follows in the same form, and so does the review of the plan of
release 1.1. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A map committed during slot ``n`` overwrites the single map copy while
       slot ``n``'s last symbols are still buffered behind a low ``dr_ready``,
       so they leave with the new PTRS count, subcarriers and ports.
     - high
     - Every buffer slot carries a descriptor with all map fields that the
       output side uses, and the output side reads only descriptors.
     - bench ``map_change``: every map field changed at a slot boundary while
       ``dr_ready`` holds the previous slot's last symbols
   * - DR-2
     - An allocation of 12 symbols with DMRS at 2 and ``L`` = 2 makes symbol
       11 wait for a PTRS symbol 12 that never comes, and the buffer locks.
     - high
     - The map gains the allocation's first symbol and length, and a waiting
       symbol is released with the held estimate on a slot start or a later
       burst.
     - bench ``short_alloc``: 12- and 10-symbol allocations at ``L`` = 2 and
       4, and a dropped PTRS burst
   * - DR-3
     - A core reset in mid-burst makes the rest of the burst look like a new
       burst, and every later burst and slot stays misaligned.
     - high
     - After a core reset input is dropped until ``eq_slot_start``. A burst
       closes at ``eq_last`` or 792 elements, with a sticky length error.
     - bench ``core_reset`` (resets at several points of a burst and a slot)
       and ``bursts`` (short and long bursts)
   * - DR-4
     - A 52% core cannot meet an aspect ratio of 1.0 with the first
       floorplan's 255 x 225 um.
     - high
     - A square core of about 240 x 240 um with narrower strips.
     - the project's floorplan check (height over width in 1.0 to 1.25 and
       52% utilization), seen to fail on a bad outline
   * - DR-5
     - A one-cycle event at a ``clk`` edge between ``axi_clk`` edges is lost,
       and an AXI strobe is seen twice by the core.
     - medium
     - Core events stay in ``clk`` flip-flops that the AXI slave reads. AXI
       requests reach the core as toggles, each turned into one ``clk`` pulse.
     - bench ``crossings``: every crossing at both phases of ``axi_clk``
   * - DR-6
     - The first scaling rule for the accumulator term had no solution.
     - medium
     - The term is the layer sum times 16.
     - bench ``saturation``: four full-scale layers on one port at ``K`` = 2
       saturate, unit-power runs never do; the model's own checks
   * - DR-7
     - Mirroring the bottom SRAM row put its clock and address pins at the
       bottom of the field, far from the top row's.
     - medium
     - Bottom row A and C MY, B and D R0; top row A and C R180, B and D MX.
     - the floorplan check reads each macro's orientation and clock pin side
   * - DR-8
     - Two plain register stages on QN-only scan flip-flops need 1,040
       inverters on the through bus.
     - medium
     - The two stages hold the bus inverted between them, so the inversions
       cancel.
     - the project's through-bus check on the netlist, seen to fail on a
       netlist with an inverter; the bench's two-cycle check in every run
   * - DR-9
     - The offset between ``clk`` and ``axi_clk`` at the pins was not
       budgeted, so hold on crossings could fail at the top.
     - medium
     - The SDC gives ``axi_clk`` a source latency window of 30 ps either way,
       and the integration notes require the top to deliver it.
     - sign-off timing in ``func`` with the window in the SDC
   * - DR-10
     - An SRAM clock lead equal to the SRAM's hold time fails hold at FF.
     - medium
     - The SRAM clock branch leads its launching flip-flops by at least 45 ps
       at FF.
     - FF hold at the SRAM pins after clock tree synthesis, with the hold
       buffer count, in the run record
   * - DR-11
     - A chain stitched freely by location can end on a flip-flop far from its
       scan pin, outside the port-register skew window.
     - medium
     - Every chain starts and ends beside the scan pins in the west strip.
     - the project's port-skew check, which includes the chain ends

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The awaited PTRS symbol and the next slot's first burst are both lost.
       Later bursts of the new slot have no slot start and lower numbers, so
       nothing releases the waiting symbols and the buffer fills.
     - high
     - A burst without ``eq_slot_start`` whose number is not above the
       previous one is a lost slot start. Waiting symbols are released and
       input is dropped until ``eq_slot_start``.
     - bench ``short_alloc`` (two lost bursts with a lost slot start)
   * - 2
     - A stripped PTRS component of -32768 - 32768 needs 18 bits. At 17 bits
       the strongest sample changes sign.
     - high
     - Stripped components are 18 bits and the layer sum 20 bits.
     - bench ``saturation`` (-32768 on I and Q for all four references); the
       model's own check
   * - 3
     - A release rule that fires on a burst "at" the awaited PTRS symbol
       releases the waiting symbols when that symbol arrives normally.
     - high
     - Release on a burst above the awaited symbol, a slot start, a lost slot
       start, or the awaited burst closing before its last PTRS element.
     - bench ``short_alloc`` (awaited burst arriving normally) and
       ``workload``
   * - 4
     - Elements after the 792nd had no defined handling, and one reading
       hangs the buffer.
     - medium
     - After the 792nd element the block discards through ``eq_last``, and an
       element with another symbol number or a slot start ends the discard.
     - bench ``bursts`` (793 elements, and 792 with a lost ``eq_last``)
   * - 5
     - Clock-pin slew was limited at the typical corner, while the limit must
       hold at the slow corner, and nothing measured it.
     - medium
     - The 60 ps limit applies at SS, the tree is built to it there, and a
       project script reads every clock-tree pin at each corner and mode.
     - the project's clock-slew check in ``make signoff``

Release 1.1 review
------------------

The plan of release 1.1, the input stall counter made as a functional ECO on
the layout of release 1.0, was reviewed in the same way, against the
requirements, the plan and the released documents and RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ER-1
     - The ``clock_gate`` wrapper gives an ICGx2, while release 1.0 sizes
       every gate to ICGx4 before the tree is built and the ECO starts after
       routing. At SS an ICGx2 output reaches 60 ps at about 9.7 fF. Sixteen
       SDFHx1 clock pins take 7.4 fF, which leaves about 14 um of wire, less
       than sixteen flip-flops need.
     - serious
     - The ECO places an ICGx4 at the centre of its 16 flip-flops.
     - the ``clock_slew`` check on the ECO layout
   * - ER-2
     - Every gate of release 1.0 drives its own subtree, four of them in the
       core status unit alone. Hung on the nearest leaf, the new gate can sit
       behind the symbol counter's gate, so a 100-cycle stall with the buffer
       full and no burst opening leaves INPUT_STALLS at 0.
     - serious
     - The new gate joins the nearest leaf whose path from the ``clk`` pin
       passes no clock gate, and the ECO script checks that path.
     - the ECO script's check of that path, equivalence of the ECO netlist
       with the resynthesized RTL, and bench ``buffer_full`` (a stall with no
       burst opening)
   * - ER-3
     - The interface document said that ``eq_ready`` is low in the first
       cycle after the registered core reset, while the RTL raises it there.
       A testbench written from the document expects a stall to be counted in
       that cycle.
     - minor
     - The interface document is corrected to the RTL, and the count starts
       in the first cycle after the release.
     - the corrected interface document, and bench ``core_reset`` (a core
       reset with ``eq_valid`` held high through the release)
   * - ER-4
     - The floorplan check reads the released placement and the hand-off
       copies the released chain order, so the 16 new flip-flops are neither
       checked nor in the order file, and every pattern bit after the
       insertion point would be misplaced.
     - minor
     - The chain order, the scan flush and the chain checks are taken from
       the ECO's database.
     - scan flush and chain balance on the ECO netlist (``make
       checks-eco1``), and the chain order of the ECO's database in
       ``make handoff-eco1``
   * - ER-5
     - The testbench has twelve runs, the limit, and its watchdog ends a
       stall after 20,000 cycles, so saturation at 65,535 needs several stall
       episodes in one run.
     - minor
     - Saturation goes into ``buffer_full``, the read and the address into
       ``registers``, and the clear into ``crossings``. The testbench's total
       time is measured and kept under 40 s.
     - the patched testbench's runs and its mutants on the counter, with the
       testbench's time measured

Release 1.2 review
------------------

The plan of release 1.2, the SRAM clock gates made as a power ECO on the
layout of release 1.1, was reviewed against the requirements, the released
layout's records and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ER-6
     - A gate driving the SRAM clock pin (25 fF) alone breaks the 60 ps
       clock-pin slew at SS: about 154 ps from an ICGx2, 80 ps from an ICGx4
       and 67 ps from an ICGx5. At the pin it also costs about 22 ps of the
       lead at FF.
     - high
     - The gate goes ahead of the SRAM's own BUFx12f, which keeps driving the
       pin, and drives that buffer alone. The gate still costs about 14 ps of
       lead at FF, so each channel buffer is tapped again from an earlier
       tree net.
     - the ``clock_slew`` check on the ECO layout (``make checks-eco2``), the
       ECO stage's lead and hold at the SRAM inputs on extracted wires, and
       sign-off's FF hold in both modes, with no hold buffer on an SRAM input
   * - ER-7
     - A gate held open changes nothing at the ports, so the testbench cannot
       catch it, and a testbench assertion on the clock inside the SRAM bank
       cannot be written: the testbench may not reach inside the design, the
       path does not exist in the flat netlist, and the SRAM model is locked.
     - low
     - A formal property on the patched SRAM bank: with ``scan_en`` low, the
       SRAM clock rises exactly at the ``clk`` edges that end a cycle with
       ``access`` set. Each SRAM's power is set against its access count.
     - ``make prove-eco2`` (proved) and ``make prove-eco2-fault`` (the gate
       held open, and opened by the request, both refuted), and the power
       table of ``runs/eco2.rst``

Release 1.3 review
------------------

The plan of release 1.3, a 1.2 GHz speed grade of release 1.2 laid out anew,
was reviewed against the requirements, the grade's proposed limits, the
released layout's records and the kit's Liberty. Six findings were fixed in the
plan, and one (ER-14) was found not to hold.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ER-8
     - The layout's constraints of release 1.0 time ``scan_en`` on ``clk``
       with a budget of 380 ps. At 833 ps its paths miss by about 36 ps, and
       the SE pins of the SRAM clock gates by up to 93 ps, so they would lead
       the worst paths and draw the Vt swap onto the ``scan_en`` tree,
       although sign-off holds ``scan_en`` by case analysis in both modes.
     - high
     - The grade's layout constraints time ``scan_en`` at the shift period
       (a multicycle of 12 ``clk`` or 6 ``axi_clk`` cycles for setup, hold at
       the launching edge, with its repair kept), and the Vt stage ranks
       endpoints by functional slack and fails on a ``scan_en`` start. The
       integration notes restrict changes of ``scan_en`` to stopped clocks or
       the shift period. Sign-off's constraints keep the locked budgets.
     - the placed timing by class in ``runs/g1200.rst`` (no ``scan_en`` path
       among the worst), the Vt stage's check, the scan flush's assertion of
       the rule (seen to fail on a change 1 ns before an edge), and the
       integration notes' scan section
   * - ER-9
     - The SRAM tap rule takes the least lead above 45 ps at FF with no upper
       bound, and a rebuilt tree can land near the lead at which the read
       registers miss hold (about 140 ps at SS). The SRAM budgets took the
       lead as 100 ps where the derated early and late means lie 134.6 ps
       apart.
     - medium
     - The tap must also leave the read registers at least +15 ps of hold at
       SS and FF, with a delay cell on the channel net where no tap meets
       both. The budgets are counted from derated early and late arrivals.
     - each SRAM's lead at SS and FF and the read registers' hold in
       ``runs/g1200.rst`` (``make final-timing-g1200``), and sign-off's hold
       at SS and FF
   * - ER-10
     - The plan held the read registers beside their SRAMs, which release
       1.0 tried in run ``bank-regions`` and dropped (2,270 overflowing tracks,
       64.1 ps lost).
     - medium
     - The read registers are placed freely, and the read path's budget
       counts the M6 crossing of the field.
     - the grade's global-route overflow and its SRAM read paths in
       ``runs/g1200.rst``
   * - ER-11
     - The floorplan check holds the starting utilization of the fixed core
       to 52% within one point, so the scan-swapped area may grow by only
       509 um2 over release 1.0's 8,506 um2, while mapping for a shorter
       period can grow it far more.
     - medium
     - The scan-swapped area is checked against about 9,015 um2 after the
       first synthesis, structure is preferred to size, and a start over 53%
       is listed as a miss.
     - the ``floorplan`` check on the grade's placed design (52.48%) and the
       synthesis table of ``runs/g1200.rst``
   * - ER-12
     - From release 1.0's figures less 108 ps, ``dr_ready`` into the output
       queue head misses by about 36 ps, and the ``eq_`` and ``thru_in_``
       inputs keep under 20 ps, with hold buffers on ``thru_in_`` that SLVT
       would eat into.
     - medium
     - ``dr_ready`` is a path class of the trial, with an RTL change allowed
       that lets ``dr_ready`` select last. The through bus keeps its slower
       cells where hold at FF needs them.
     - the placed and final slack of every port group in ``runs/g1200.rst``
       (``dr_ready`` kept +67.7 ps placed, so no RTL change was made),
       sign-off's port slack at SS and hold at FF, and the locked testbench
   * - ER-13
     - The plan said that every port share shrinks by 108 ps, where the AXI
       share shrinks by 216 ps, and counted the gap from release 1.0's
       +27.8 ps instead of release 1.2's +31.1 ps.
     - low
     - The plan gives the shares in a table and the gap as about 80 ps at
       sign-off and 93 ps by the layout's timer.
     - none beyond the port table of ``runs/g1200.rst``
   * - ER-14
     - The power estimate was said to leave out the SLVT leakage.
     - low
     - None: the SRAM view gives each SRAM 128.9 uW of leakage, so the eight
       SRAMs take 1.03 of the 1.06 mW, and SLVT on 28% of the cells would add
       about 0.2 mW.
     - the grade's power table with its leakage in the integration notes

Release 1.4 review
------------------

The plan of release 1.4, the tall derivative with spare cells, was reviewed
against the requirements, the whole plan and the records of the released
layouts. The outline, the utilization, the strip widths, the pin counts per
edge, the west strip's area and the new distances of the through bus and the
clock were found sound. Four findings were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ER-15
     - The spares go in after global placement, so they are in the placed
       database that CI's constraint check reads with the layout's,
       functional and shift constraints. A spare flip-flop whose clock pin is
       held by a tie cell is an unclocked register, and 100 to 150 of them
       would fail every landing.
     - high
     - The spare flip-flops' clock pins join ``clk`` before the tree is built,
       so that they are ordinary sinks. ``D`` stays tied.
     - CI's constraint check on the derivative's placed database with the 74
       groups in (``make tall-place-checks``): clean with all three
       constraint files; the spare check finds every spare flip-flop clocked
       from ``clk`` without a gate, and fails on a copy with one clocked from
       its tie cell (``make tall-check-faults``)
   * - ER-16
     - The kit's only flip-flop with a reset pin has asynchronous set and
       reset and no scan pins. The flow bars it and the scan stitch cannot
       take it, so a fix that used it would leave a register outside the 16
       chains and a reset path that no constraint covers.
     - medium
     - The spare flip-flops are the design's scan flip-flop (``SDFHx1``),
       clocked as in ER-15, with any reset made from the spare gates, and the
       stitch takes them into the chains.
     - the floorplan check (148 of 148 spare flip-flops on chains, 16 chains
       of 840 to 841 ``clk`` and 448 ``axi_clk`` flip-flops) and the scan
       flush through all 16 chains of the final netlist (``make
       checks-tall``)
   * - ER-17
     - Release 1.2's layout times ``scan_en`` on ``clk`` with its 380 ps
       budget, and its integration notes let the top change ``scan_en`` at
       speed within it. Release 1.3's multicycle of 12 cycles, carried over,
       sizes the ``scan_en`` tree for 9,996 ps, so a top that drops
       ``scan_en`` one cycle before capture would see the derivative shift on
       that edge.
     - medium
     - The derivative keeps release 1.0's treatment of ``scan_en`` in its
       layout constraints, so its contract with the top is release 1.2's.
     - the placed and final timing of the ``scan_en`` paths on ``clk`` in
       Shawville-CPE run records, release 1.4 (``make place-timing-tall``
       and ``make scan-en-timing-tall``: placed +87.8 ps, the SRAM clock
       gates' test enables +129.1 ps; final +50.6 ps of setup at SS at an
       SRAM clock gate's test enable and +18.7 ps of hold at FF, after the
       ECO stage's second round on the ``scan_en`` paths), and the
       integration notes' ``scan_en`` rule for the derivative
   * - ER-18
     - The plan keeps release 1.2's port names and the order of the pins
       along each edge but had no ``[frozen]`` table. A pin script rewritten
       for the 274 um west edge that renamed or reordered a port would pass
       every check, since CI's floorplan check holds pin sides, not order.
     - low
     - The derivative's ``[frozen]`` table starts from release 1.2's final DEF
       and keeps ports and pin order, and its sign-off rule rebuilds release
       1.2 first.
     - sign-off's ``frozen`` check on the derivative (ports and pin order, 0
       changes each, run ``shawville_cpe_tall``); the LEF comparison with
       release 1.2, which fails on two west pins swapped (``make
       tall-check-faults``)
