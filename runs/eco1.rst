Release 1.1 ECO
===============

Release 1.1 adds the read-only register INPUT_STALLS (0x018) as a functional
ECO on the routed database of release 1.0 (layout of record ``closure``). The
change to the RTL, the model, the cases and the bench is kept as patches in
``eco/``, which make applies to a copy under ``build/eco1/src``. ``make eco1``
first rebuilds release 1.0 from the committed files and then runs the ECO
stage into ``build/flow/results/asap7/shawville_cpe/eco1``. ``make
released-layout`` checks that the rebuilt release 1.0 DEF still has the SHA-256
of the signed-off one, ``7e4369e2bf219a7d335feaee5eccce5e568139e47434f4def2c078f1c6dc8878``.

The change
----------

The patched RTL was synthesized with the released script and settings. The
whole netlist came out 220 cells smaller than release 1.0's (48,623 against
48,843), because synthesis of a changed design restructures logic that the
change does not touch. The ECO therefore takes from the patched netlist only
what the change needs. ``flow/eco_cone.py`` finds the registers and clock
gates that the released netlist lacks and walks back from their inputs to
registers that both netlists have and to ports::

  cone: 17 new registers and gates, 86 cells
  boundary _012237_: register axi_reset_n$_DFF_P_ QN
  boundary _012238_: register core_reset_n$_DFF_P_ QN
  boundary _012239_: register u_axi_regs.counter_clear_toggle$_DFFE_PP_ QN
  boundary _012240_: register u_core_status.counter_clear_toggle_seen$_DFF_P_ QN
  boundary _012323_: register u_extractor.ready$_DFF_P_ QN
  boundary eq_valid: port eq_valid
  boundary scan_en: port scan_en

The AXI slave's read data, its read and write responses and their address
decodes change in function too. Their released cells stay, and 46 added gates
extend them: two 10-bit decodes of word 6 from the address registers' QN, a
NOR2 and an OR2 in front of each of the 16 low read-data bits, an OA21 in front
of the read response and an OR4 with an AND2 in front of the write response.
A register's next state is changed only where the address is 6, which is
where release 1.0 read 0 and answered SLVERR.

``flow/eco1.tcl`` adds these 132 cells to the released database. Flip-flops
become SDFHx1 of the same threshold, and the clock gate an ICGx4. Each new
cell starts at the mean place of the cells it connects to, and the detailed
placer puts it into free sites with every released cell locked. The 16
flip-flops and the gate land in the west strip beside the core status
counters; some cells of the decodes land beside the address registers to the
south. The clock gate is then placed at the centre of its flip-flops::

  eco1: clock gate at 20.223 193.725 um, the flip-flops' centre at 18.883 191.986 um

It joins the nearest ``clk`` leaf whose path from the ``clk`` pin passes only
buffers, and the script fails if the path it walks back from that leaf to the
pin meets a clock gate (design review ER-2). ``make eco1-fault-clock-path``
hangs the gate on the symbol counter's gated clock instead, and the stage
fails with "passes a clock gate"::

  eco1: clock gate on clknet_leaf_51_clk, 9.1 um from its driver; path from clk: clkbuf_0_clk (BUFx16f_ASAP7_75t_L) > ... > clkbuf_leaf_51_clk (BUFx4f_ASAP7_75t_L)

The 16 flip-flops are spliced, in the order of a walk from the member before
them, into the chain that passes nearest, which is chain 12, between the
estimate counter's bits 6 and 5. Chain 12 grows from 830 to 846 flip-flops,
and chains 0 to 14 now hold 829 to 846 (2.1% apart). Their scan enable comes
from the nearest released scan flip-flop's enable net. The chain order of the
hand-off is written from the ECO's database (ER-4).

Routing only the change
-----------------------

The first version routed the change with an incremental global route and the
detailed router on the whole database. Sign-off's frozen check then counted
349 nets with new wires, against the 187 new and changed nets of the change
and the nets of 32 hold buffers: the detailed router had pushed aside the
wires of 130 released nets whose pins had not changed.

The change's nets are now routed in a session of their own
(``flow/eco1_route.tcl``), read from the DEF of the changed design, in which
every other net is made special with its shapes as special wires, so that no
router can move it. The routed nets are spliced into a copy of the DEF, and
``flow/eco1_splice.py`` checks that every other net's entry is unchanged byte
for byte. A released net is let move only where a new cell's metal shorts or
crowds its wire (found by the router's check before routing) or where the
router finds no way into a new cell's pin under it, in which case the route
is tried again with the nets over that cell free. ``flow/eco1_finish.tcl``
then extracts the routed design, judges hold at the change's ends and either
ends the stage or adds hold buffers, whose nets go round once more::

  eco1 route: 187 nets listed, 6 in the way, 68648 held
  eco1 route: 193 nets routed, none open and no router violation left
  eco1 splice: 193 of 193 nets carry the router's wiring, 68648 other nets unchanged, 0 changed
  eco1 route 1: 18 of 327 change ends under the hold target (worst -2.9 ps), 0 change ends and 0 ends in all missing setup
  eco1 route 1: 41 hold buffers, 59 nets to route again
  eco1 route 2: no way into a pin of eco1_hold_167, tried again with the nets over it free
  eco1 route: 59 nets listed, 4 in the way, 68819 held
  eco1 route 2: 1 of 327 change ends under the hold target (worst 13.6 ps), 0 change ends and 0 ends in all missing setup
  eco1 route 2: 1 hold buffers, 2 nets to route again
  eco1 route 3: 0 of 327 change ends under the hold target (worst none ps), 0 change ends and 0 ends in all missing setup
  eco1: 174 cells added, 239 nets routed again

Of the ten released nets let move, seven came out with new wires. Against the
released DEF, 174 nets are new, 55 released nets changed pins and 7 changed
wires only, which is sign-off's count of 236 nets routed again.

Hold is judged on extracted wires at the change's 327 ends only (the inputs
of every added cell, the 18 extended register inputs and the shift input
after the splice), and each end under the target gets a buffer in front of
its pin. Every released end already met the released stage's 12 ps. The
target was first 12 ps, then 13 ps; with both, sign-off read the shift path
from the estimate counter's bit 6 into the new counter's bit 9 at 11.9 ps at
FF, below release 1.0's 12.7 ps, while this stage read 13.6 ps on it. The
whole difference lies in the capture clock's wires, which sign-off's
extraction reads 1.7 ps slower. With a target of 15 ps sign-off reads
12.7 ps at FF again, as in release 1.0, for 42 hold buffers in all. No end
of the change misses setup, and no repair touched a released path.

Sign-off
--------

The configuration ``signoff/shawville_cpe-eco1.toml`` includes the locked
limits, names the patched copy's design description
(``eco/shawville_cpe-eco1.json``) and the patched synthesis, and holds the
layout to the released one with a ``[frozen]`` table: ports, pins, pin order,
outline and the placement of every released cell. Netlist, logic and the
clock tree are left out because the change alters them by design, and the
base layers because the new cells need places and wires there. Its goals
bound the cells added (200), the nets routed again (400) and the cells
removed (0), derived in the configuration from the patched synthesis.

``signoff run signoff/shawville_cpe-eco1.toml --record -j 8`` on the layout
above (run ``eco1``, DEF SHA-256 ``85658ceff728...``) gave::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        9 of 9 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 125 of the die's 625 windows; --seed draws others
  SIGNOFF PASS shawville_cpe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run was made once from a clean clone of commit ``1178e81`` with
``build/`` empty: ``make signoff-eco1 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
It rebuilt release 1.0 from synthesis on, found its DEF unchanged, ran the ECO
stage to a final DEF with the same SHA-256 as above, and gave::

  release 1.0 DEF rebuilt with SHA-256 7e4369e2bf219a7d335feaee5eccce5e568139e47434f4def2c078f1c6dc8878
  PASS  frozen       5 of 5 items passed, 220 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shawville_cpe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and then every own check passed on the ECO layout. The whole run took 36
minutes on this machine. In the same checkout, ``make signoff
SIGNOFF_FLAGS=--release`` then ran release 1.0's sign-off and own checks on
the rebuilt release 1.0 layout. It redid only the flow's GDS merge, which
runs on every call, left the release 1.0 DEF's SHA-256 as it was, and gave
SIGNOFF PASS again (29 passed, 5 not applicable) with all eight own checks
passing.

.. list-table:: Release 1.0 (run ``closure``) and release 1.1 (run ``eco1``), sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func and shift, SS
     - +27.8 ps, +5,486.8 ps
     - +27.7 ps, +5,485.9 ps
   * - setup, func and shift, FF
     - +259.6 ps, +5,708.7 ps
     - +260.0 ps, +5,709.1 ps
   * - hold, both modes, SS
     - +39.2 ps
     - +39.2 ps
   * - hold, both modes, FF
     - +12.7 ps
     - +12.7 ps
   * - output hold, FF
     - +23.5 ps
     - +23.4 ps
   * - cells placed
     - 63,188
     - 63,362
   * - cells added, removed, resized, moved
     - 
     - 174, 0, 0, 0
   * - nets routed again
     - 
     - 236
   * - wire length
     - 708,437 um
     - 709,821 um
   * - power on the workload
     - 86.345 mW
     - 86.346 mW
   * - static drop, VDD and VSS
     - 1.10%, 1.09%
     - 1.10%, 1.09%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - bench, twelve runs
     - 3.9 s
     - 7.1 s

Every own check passes on the ECO layout (``make checks-eco1``): floorplan
with the chains read from the final DEF (chains of 829 to 846), through bus
520 of 520 bits, SLVT share 0% of 63,362 cells, port skew 17.8 ps at SS and
13.0 ps at FF, the accumulator loop unchanged, clock-pin slew 55.5 ps worst
over 15,417 pins at SS, scan flush through 16 chains of 448 to 846, and
four-state on the patched RTL. The routed netlist is equivalent to the
patched RTL (``make equivalence-eco1``). The hand-off views of the ECO
layout (``make handoff-eco1``) fail ``make check-views-eco1`` on the same arc
as release 1.0, at 5.52 ps at SS, and pass every other arc, the LEF and the
names.

What failed on the way
----------------------

* The first runs of the stage stopped on script errors: a bracket too few in
  a Tcl expression, and a filter on the new registers that matched object
  handles instead of names.
* Sign-off's parasitics check failed on 39 nets, all on pins of the new
  flip-flops. The flip-flops had been created with bare bus brackets in their
  names, while synthesis wrote every released register's brackets escaped, so
  the names in the DEF and in the extracted SPEF did not match. The stage now
  escapes them as synthesis does.
* With the escaped names, the places were looked up under the wrong key and
  every new cell was pulled to the die's origin, where the router found no way
  into six clock pins (DRT-0073). The places are now keyed by the database's
  names.
* The first chain order file lost the escapes of the released names, which
  ``make integration-figures-eco1`` found ("chain 0 does not reach ...").
* The route of the hold buffers with every other net held found no way into
  one buffer's input, under four released M1 and M2 wires. The retry that
  frees the nets over such a cell was added for it.
* The session that reads the routed design from DEF had no supply rules, so
  its fill and hold buffers were tied to no supply net, which sign-off's grid
  check found on 240,106 pins. The session now gives the grid's two rules
  again.
* With hold targets of 12 and then 13 ps, sign-off read the new shift path
  into the counter's bit 9 at 11.9 ps at FF (see above). The target is now
  15 ps.

What was not checked
--------------------

* Sign-off's DRC reads a fifth of the die's windows in each draw, and which
  windows depends on the seed alone (the default draw read the same windows
  on both releases). The default draw read 9 of the 21 windows that the
  change's cells and wires touch. Seeds 2 and 6, which had read most of the
  others on release 1.0, were drawn on the ECO layout too, and then seeds 5
  and 14 (``signoff run ... --only drc --seed N``), so 18 of the 21 are now
  read. Every marker of the five draws is in a stock rule. Against the same
  seeds on release 1.0, the counts rose by 8 to 16 in LIG.S.4-5 and in M1.S.2
  (inside the new flip-flops' own layout), by one in V0.S.1 (inside the
  ICGx4), by 14 to 22 in M4.S.5 and 28 to 34 in V5.M6.AUX.2, and moved by one
  or two in M4.S.3, M4.S.4 and M5.S.5. None of the seeds drawn on release 1.0
  reads the last three windows (columns 0 and 1 of rows 16 and 21, at the
  west edge), so sign-off's deck has not read them on the ECO layout.
  The flow's deck (``flow/drc_tiles.py`` with the platform's KLayout deck)
  was run on the ECO layout's GDS over the eight 25 um tiles that hold the
  change (columns 0 and 1 of tile rows 5 to 8), which include those three
  windows, and compared tile by tile with the same tiles of ``closure``. Inside
  the tiles the markers changed only in stock rules: M4.S.5 up by 20 and 10
  in the two tiles with most of the change, M5.S.5 up by 2, M4.S.4 up by one
  and M4.S.3 down by one. The other differences lie on the tiles' cut edges,
  which the tiling drops. The run was stopped after 86 of the die's 100
  tiles, and only the eight tiles of the change were compared.
* The clock-pin slew check reports the worst pin only. It covers the new
  gate's clock pins among its 15,417 pins (design review ER-1). A one-off
  query in the router's timer, at SS with the functional constraints and the
  stage's SPEF, put the slew on the gate's output and its 16 flip-flops' clock
  pins at 40.9 ps at most, against the 60 ps limit. That query is not a
  committed script.
