Verification
============

The top-level testbench (``tb/shawville_cpe_tb.sv``) was written from the
specification and the interface document. It replays cases that the reference
model (``model/cpe_model.py``) generates (``tests/cases/generate.py``, format
and case table in ``tests/cases/format.rst``), and compares every output
element and every register read with the model bit for bit. Every run also
checks each through-bus word for a delay of exactly two cycles, the stream
handshakes, and the readies during resets. The sign-off command runs the
twelve runs in Verilator on the RTL and on the netlists, and draws its
mutants from the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - two slots at full input rate with ``dr_ready`` high (throughput and
       power activity), then three drained slots at ``L`` = 2, 4 and 1 for
       the latency figure
   * - ``maps``
     - every time and frequency density, RB and RE offset, one and two DMRS
       symbols, a double-symbol DMRS, allocations starting at every symbol
   * - ``map_change``
     - every map field changed at a slot boundary while ``dr_ready`` holds
       the previous slot (DR-1)
   * - ``short_alloc``
     - 12- and 10-symbol allocations, dropped PTRS bursts, two lost bursts
       with a lost slot start, the awaited PTRS burst arriving normally (DR-2)
   * - ``bursts``
     - short, long and cut bursts, 793 elements, 792 without ``eq_last``,
       early PTRS bursts (DR-3)
   * - ``core_reset``
     - core resets at several points of a burst and a slot, at the minimum
       length, and an element in the first cycle after the reset (DR-3)
   * - ``axi_reset``
     - AXI reset alone in mid-traffic, both resets together
   * - ``saturation``
     - four full-scale layers on one port, unit-power runs, zero sums, the
       18-bit stripping corner, phase steps near half a turn, small sums
       (DR-6)
   * - ``buffer_full``
     - all five buffer slots taken and ``eq_ready`` low
   * - ``registers``
     - every register, byte strobes, SLVERR, the committed set
   * - ``random``
     - a seeded mix of maps, bursts, gaps and errors
   * - ``crossings``
     - each request between ``clk`` and ``axi_clk`` at both phases, COMMIT
       against a slot start, write-one-to-clear against an event (DR-5)

Figures of the workload run: ``symbol_cycles`` 792, ``ptrs_latency_cycles`` 32
over 17 samples with the output idle, ``through_cycles`` 2.

Coverage and mutants
--------------------

Coverage of the RTL over all runs is 99.3% of lines and 99.1% of branches. The
sign-off command's default draw of mutants catches 29 of 30 over all modules
and 18 of 20 in control logic. Draws with other seeds were run too. The
survivors below were studied. For all but the first, reasoning shows that no
input at the ports can reach them. For the first this is not established and
stands as an open weakness.

* The phase unit's result queue is not written in any run of the bench, and
  mutants of its pointers survive. A PTRS event must reach the head of the
  event queue no later than its sums leave the vectoring, and the phase unit
  alone does not ensure this. When the symbol buffer always has a free slot,
  the queue is written by this stream, in a slot with allocation 0 to 8, no
  DMRS, ``L`` = 4 and 16 PTRS elements: single-element bursts at symbols 0
  to 3, a full PTRS burst at symbol 4, single-element bursts at symbols 5
  to 10 (the PTRS burst at 8 closes early) and then a slot start PTRS burst.
  Its result arrives one cycle before its event reaches the head. In the
  block the five buffer slots hold that burst back until earlier bursts have
  left, and the same stream leaves the queue empty. An unbounded proof over
  the extractor, estimator, phase unit and symbol buffer from reset
  (``make prove``, ``formal/``, property-directed reachability with the
  SRAM read data and every input of those units free) was undecided after
  25 minutes, so it fails. A run with a limit of 4.5 hours (``make prove
  FORMAL_TIMEOUT=16200``) was stopped undecided after 2 hours 38 minutes; its
  property-directed reachability had started its frames over 15 times and
  reached frame 19 at most. A bounded search found no write within 45 cycles of
  reset, which is no proof. The same job on a copy whose queue is pushed with
  every result fails a property of the queue (``make prove-fault``): on an
  idle machine ``never_written`` at step 31. The job solves the three
  properties on an anytime schedule that gives each a share of clock time,
  so on a loaded machine ``never_written`` can time out first and
  ``always_empty`` be reported at a later step: 3 of 30 jobs run side by side
  on 15 cores reported it at steps 45, 46 and 51, and CI once at step 43.
  Since any of the three failing refutes the copy, the check takes any of
  them and prints which: 40 such jobs run side by side passed, 5 of them on
  ``always_empty`` at steps 38 to 44. With the edit made neutral (the same
  expression in extra brackets) and a limit of 120 s, the check fails,
  undecided. The
  queue was kept because the phase unit's own reasoning allows two waiting
  results.
* Extra loads of the phase unit's resolve registers always happen before they
  are loaded again, so their outputs never change.
* A vectoring mutant that needs ``y`` above ``2^26`` after eight iterations
  is out of reach, since the 28-bit sums keep ``y`` below about ``2^22``.
* The low byte of a derotator multiplier's low partial product never reaches
  the result, because rounding is at bit 14 and no carry leaves that byte.
* An early ``wr_cut`` while an opening element is held changes only timing.
* The derotator's output registers changing while ``dr_valid`` is low is not
  observable under the interface, which leaves ``dr_data`` and the tags free
  in invalid cycles.

Limits of the bench
-------------------

* The bench cannot set the design's start state. Runs from random start
  states are made by the sign-off command's gate-level runs and by the
  simulator's two-state random start (``tools/bench.mk``).
* That an event wins over a write-one-to-clear in the same cycle cannot be
  seen at the ports. The crossings run checks that each sweep steps exactly
  once within ten cycles, which a design in which the clear wins also passes.
* The crossings run uses bursts outside the allocation, so ESTIMATES and
  LAST_PHASE are checked only at points that do not race, by the case files.
* The latency bound is measured with the output drained. At full input rate
  the output runs about one symbol behind after the first wait, so the bench
  takes samples only in the drained slots.
* A read follows a write by at least 16 cycles, well past the one cycle that a
  clear takes to reach the core, and 96 quiet cycles count as idle.

Release 1.1
-----------

The bench of release 1.1 is ``eco/tb.patch`` on the released bench, applied
with the RTL, model and case patches to the copy in ``build/eco1/src``. It
keeps the twelve runs and adds the INPUT_STALLS cases to five of them. Every
read of 0x018 is compared with the bench's own count of stall cycles, kept
from ``eq_valid`` and ``eq_ready`` at the ports from the first cycle after the
registered core reset is released, saturating at 65,535 and cleared by a core
reset. After a CLEAR_COUNTERS write the clear may reach the core up to 16
cycles later, so stalls in that window give a range, not one figure.

.. list-table::
   :header-rows: 1

   * - run
     - INPUT_STALLS cases (release 1.1)
   * - ``buffer_full``
     - a 100-cycle stall with the buffer full and no burst opening reads
       exactly 100 more (design review ER-2); four stall episodes reach
       65,534, one more cycle 65,535, and 1,000 more leave it there
   * - ``registers``
     - counts of 0x155 and 0x2AA, OKAY with bits 31:16 at 0, writes ignored
       with OKAY, the neighbouring addresses and the other counters unchanged
   * - ``core_reset``
     - three core resets with ``eq_valid`` high before, at and without the
       release (ER-3); the count restarts from the first cycle after release
   * - ``axi_reset``
     - an AXI reset in the middle of a 60-cycle stall leaves the count, which
       reads exactly 60 more
   * - ``crossings``
     - one stall cycle swept from 2 cycles before a clear to 16 after it, each
       result 0 or 1 and stepping once; a clear during a stall at saturation

The twelve runs take 7.2 s in all in the sign-off command's simulation,
against 3.9 s for release 1.0's bench. Coverage of the patched RTL is 99.32%
of lines and 99.16% of branches, and 29 of the sign-off command's 30 mutants
are caught (18 of 20 in control logic). The three survivors are those of
release 1.0 in the phase unit. None of the mutants that the command drew fell
in the counter or its read path, so 22 were made by hand in scratch copies
(``eq_ready`` inverted or ignored, the reset or clear term of the clock
gate's enable lost, no or early saturation, a stall winning over the clear,
an increment of 2, address bits flipped, 0x018 unmapped, read bits stuck).
All 22 are caught. The one without the reset term in the gate's enable first
survived, and a core reset with ``eq_valid`` low was added to the
``core_reset`` run for it.

That a clear wins over a stall in the same cycle is not seen exactly at the
ports, since the bench does not time its reads to the clear's latency. A
design that applies the clear one cycle earlier and counts that cycle's stall
also passes the sweep. With the released RTL ``eq_ready`` is high in the first
cycle after a core reset, so that cycle is never seen as a stall.

Release 1.2
-----------

Release 1.2 changes the RTL only (``eco/rtl-eco2.patch``), so its bench,
model and cases are release 1.1's, applied with all four patches to the copy
in ``build/eco2/src``. On that copy the twelve runs pass in RTL and on both
netlists, coverage is 99.32% of lines and 99.15% of branches, and 29 of the
sign-off command's 30 mutants are caught (18 of 20 in control logic), with the
same three survivors in the phase unit (``make eco2-test``). None of the 50
drawn mutants fell in the new gate, and none was set aside as a change of idle
SRAM pins alone.

The bench sees only the ports, and a gate held open changes nothing there,
since the SRAM ignores an edge with ``ce_in`` low (design review ER-7). The
gate is therefore proved apart from the bench. ``formal/sram_gate_check.sv``
wraps the patched ``sram_bank`` with ``scan_en`` tied to 0 and leaves ``clk``
free in every solver step, with the cell's latch kept as a latch
(``formal/icg_model.sv``). It asserts that the SRAM clock rises in a step
exactly when ``clk`` rises and ``ce_in``, the registered ``access``, was set
in the step before, that the SRAM clock is never high while ``clk`` is low,
and that a pulse once started lasts until ``clk`` falls.

.. list-table::
   :header-rows: 1

   * - target
     - job
     - result
   * - ``make prove-eco2``
     - the patched bank
     - proved (``abc pdr``, unbounded), under a second
   * - ``make prove-eco2-fault``
     - the gate's enable tied to 1 (held open), and the gate enabled by the
       request ``enable`` a cycle ahead of ``access``
     - both refuted at ``sram_clock_follows_access``

The proof covers the gate's logic, not its timing, which the layout's timing
checks cover (the gate's setup and hold at ``ENA`` and ``SE``). Scan mode is
not proved, since ``scan_en`` is tied low. Each SRAM's power is also set
against its access count in the run record (``runs/eco2.rst``): every SRAM
clock pin toggles exactly twice for each access on the workload.

Release 1.3, the 1.2 GHz grade
------------------------------

The grade synthesizes release 1.2's patched RTL, so its bench, model and cases
are release 1.1's, unchanged, in the copy in ``build/g1200/src``. Its design
description (``eco/shawville_cpe-g1200.json``) runs the bench with ``clk`` at
0.833 ns. There the twelve runs pass in RTL and on both netlists, coverage is
99.32% of lines and 99.15% of branches, and 29 of the sign-off command's 30
mutants are caught (18 of 20 in control logic), with release 1.2's three
survivors in the phase unit (``make g1200-test``). The own checks add the
through bus's word check on the grade's final netlist at 0.833 ns: in every
one of the twelve runs, every word left exactly two cycles after it entered,
unchanged (``make checks-g1200``).

The grade's layout constraints give ``scan_en`` a multicycle path of the shift
period, which rests on the rule that ``scan_en`` changes only while the clocks
run at the shift period or are stopped. The scan flush simulation binds an
assertion of that rule into its bench (``scripts/scan_en_shift_rule.sv``): no
rising ``clk`` edge may come less than 9,996 ps after a change of
``scan_en``, none in the same time step as a change, and ``scan_en`` may not
be unknown at an edge. ``make g1200-check-faults`` shows it failing on a
stimulus that changes ``scan_en`` 1 ns before a shift edge. The flush bench of
every release holds ``scan_en`` high from its start, so in the flush itself
the assertion sees no change to judge. The grade's scan capture
(``check-scan-capture`` in ``make checks-g1200``) binds the same assertion into
a simulation of the routed netlist without delays that shifts a pattern in,
lowers ``scan_en`` for one capture as the rule allows and shifts out again,
and compares the 1,044 captured bits that the netlist foretells. A copy at the
functional periods fails on the assertion. The rule holds there at the
``scan_en`` port only; the top's own scan control rests on the integration
notes.

Release 1.4, the tall derivative
--------------------------------

The derivative synthesizes release 1.2's patched RTL, so its bench, model and
cases are release 1.1's, unchanged, in the copy in ``build/tall/src``. Its
design description (``eco/shawville_cpe-tall.json``) runs the bench with
``clk`` at 0.941 ns. The twelve runs pass in RTL and on both netlists,
coverage is 99.32% of lines and 99.15% of branches, and 29 of the sign-off
command's 30 mutants are caught (18 of 20 in control logic), with release
1.2's three survivors in the phase unit (``make tall-test`` and the sign-off
run of record). The own checks add the through bus's word check on the
derivative's final netlist at 0.941 ns: in each of the twelve runs, every word
left two cycles after it entered, unchanged (``make checks-tall``).

The spare cells add nothing that the ports can see. The spare gates' outputs
are open, and the spare flip-flops take a tied ``D`` and drive only the next
``SI`` of their chain, through buffers, so with ``scan_en`` low, as the
equivalence check holds it, no output depends on them. The routed netlist is
proved equal to the RTL (``make equivalence-tall``). The scan flush shifts all
16 chains of the final netlist, the 148 spare flip-flops included, and the
floorplan check counts them on their chains (design review ER-16). The spare
check holds each group's mix, ties, thresholds, clocks and dont_touch marks and
its distance to the logic, and ``make tall-check-faults`` shows it failing on a
placed design without the east strip's groups and on one with a spare gate in
SLVT, a spare that its name places in no group and a spare flip-flop clocked
from its tie cell.

The derivative's layout times ``scan_en`` at the functional clock, as release
1.2's does, so the shift rule of the grade does not apply to it. The rule's
assertion is still bound into the flush bench, which holds ``scan_en`` high
from the start, so it sees no change. The grade's scan capture simulation
was added to ``make checks-tall`` after the derivative's sign-off: on the
layout of record it loads all 16 chains, captures once at the shift period
and unloads, and 1,192 foretold bits match, 148 of them taken by the spare
flip-flops from their tie cells. ``make tall-check-faults`` shows it failing
with ``scan_en`` held high inside the block. It captures at the shift period
only and, without delays, checks no timing.
