Shawville-CPE specification
===========================

Shawville-CPE is the PTRS phase-error estimator and derotator slice of an FR2
uplink receiver. It takes the MIMO equalizer's output for one 100 MHz component
carrier at 120 kHz spacing (792 subcarriers, 66 RBs, four layers), estimates the
common phase error of each symbol from the PTRS elements, and streams every
element east after rotating it by the phase of its PTRS port. A second bus, the
downlink precoder's antenna-sample bus, crosses the block from the south edge to
the north edge through two register stages.

The block is a hard macro on ASAP7. The top module and the sign-off level are
both named ``shawville_cpe``. Ports and registers are listed in the interface
document (Shawville-CPE interface). This document fixes the function bit for
bit, so that the reference model (``model/``) and the RTL agree on every output.
It describes release 1.2. Release 1.1 added a count of input stall cycles to
release 1.0, and release 1.2 gates the clock of each SRAM with its own access.
What each release added is marked.

Data formats
------------

Every sample is complex, with signed 16-bit I and Q and 14 fraction bits. An
element is one resource element on all four layers, 128 bits, in which layer
``l`` occupies bits ``32l+31`` to ``32l`` with I in the lower half.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample component
     - 16
     - signed, 14 fraction bits
   * - stripped PTRS component
     - 18
     - signed integer
   * - layer sum of one port
     - 20
     - signed integer
   * - accumulator term (layer sum times 16)
     - 24
     - signed integer
   * - accumulator component
     - 28
     - signed, saturating
   * - phase
     - 16
     - unsigned fraction of a turn (65,536 is one turn)
   * - rotation component (cosine, sine)
     - 16
     - signed, 14 fraction bits

Slot map
--------

Software writes a staged map and commits it (interface document, Registers).
The core copies the committed map at every element that carries
``eq_slot_start`` and uses the copy for the whole slot.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``alloc_first``
     - 4
     - first symbol of the PUSCH allocation, 0 to 13
   * - ``alloc_length``
     - 4
     - number of symbols, 1 to 14
   * - ``dmrs_mask``
     - 14
     - bit ``l`` set when slot symbol ``l`` is a DMRS symbol
   * - ``time_density``
     - 2
     - code 0, 1 or 2 for a PTRS time density ``L`` of 1, 2 or 4
   * - ``freq_density``
     - 1
     - 0 for one PTRS every 2 RBs (``K`` = 2), 1 for every 4 RBs (``K`` = 4)
   * - ``rb_offset``
     - 2
     - RB offset of the PTRS, below ``K``
   * - ``re_offset``
     - 4
     - subcarrier of the PTRS inside its RB, 0 to 11
   * - ``layer_enable``
     - 4
     - bit ``l`` set when layer ``l`` contributes to its port's estimate
   * - ``layer_port``
     - 4
     - bit ``l`` gives the PTRS port (0 or 1) of layer ``l``
   * - ``reference0``, ``reference1``
     - 66 each
     - 33 QPSK reference values of port 0 and port 1

A map is invalid when ``time_density`` is 3, ``re_offset`` is above 11,
``rb_offset`` is not below ``K``, ``alloc_length`` is 0, or ``alloc_first +
alloc_length`` is above 14. A slot that starts with an invalid map treats every
symbol as outside the allocation and sets the sticky CONFIG error.

A reference value ``r`` stands for the QPSK symbol ``a + jb`` with
``a = 1 - 2 r[0]`` and ``b = 1 - 2 r[1]``, as in TS 38.211, clause 5.1.3, without
the scale of one over root two. Entry ``k`` of a port's table sits in bits
``2k+1`` to ``2k``, and applies to the ``k``-th PTRS element of every PTRS
symbol of the slot.

PTRS positions
~~~~~~~~~~~~~~

In frequency, the ``i``-th PTRS element of a symbol lies on subcarrier
``12 (K i + rb_offset) + re_offset`` for ``i`` from 0 while ``K i + rb_offset``
is below 66. The PTRS count ``N`` is therefore 33 at ``K`` = 2 and, at
``K`` = 4, 17 for an RB offset of 0 or 1 and 16 for 2 or 3.

In time, the PTRS symbols follow TS 38.211, clause 6.4.1.2.2, over the
allocation. In slot symbol numbers this is the rule below, with ``E`` =
``alloc_first + alloc_length`` as the end of the allocation.

* Let ``R(l)`` be the highest DMRS symbol ``d`` with ``alloc_first <= d <= l``.
  Where there is none, ``R(l)`` is ``alloc_first`` and counts as a reference
  that is not a DMRS symbol.
* Symbol ``l`` in ``[alloc_first, E)`` is a PTRS symbol when it is not a DMRS
  symbol and ``l - R(l)`` is a multiple of ``L``. Where ``R(l)`` is a DMRS
  symbol, ``l`` must also differ from it, which the first condition already
  gives.

DMRS bits outside the allocation are ignored. A double-symbol DMRS needs no
special case, since ``R(l)`` is then the second symbol.

Symbol classes
~~~~~~~~~~~~~~

Every burst is put into one class when its first element arrives.

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - rotation
   * - OUT
     - invalid map, or symbol outside ``[alloc_first, E)`` (also 14 and 15)
     - identity
   * - DMRS
     - DMRS symbol inside the allocation
     - identity, and the held estimate of both ports becomes 0
   * - PTRS
     - PTRS symbol
     - its own estimate
   * - INTERP
     - other symbol whose next PTRS symbol comes before the next DMRS symbol
       and inside the allocation
     - interpolated between the previous estimate and the next PTRS symbol's
   * - HOLD
     - any other symbol inside the allocation
     - the held estimate

For a symbol ``l`` that is neither DMRS nor PTRS, the next PTRS candidate is
``p = R(l) + L ceil((l - R(l)) / L)``. The symbol is INTERP, waiting for ``p``,
when ``p < E`` and no DMRS symbol lies in ``(l, p]``. Its step is
``k = l - (p - L)``, which runs from 1 to ``L - 1``. Otherwise it is HOLD.

Example: allocation 0 to 13, DMRS at 2, ``L`` = 4. Symbol 0 is PTRS, symbol 1
is HOLD (it takes the estimate of symbol 0), symbol 2 is DMRS, symbols 3 to 5
are INTERP waiting for 6, symbols 7 to 9 are INTERP waiting for 10, and
symbols 11 to 13 are HOLD.

Input bursts
------------

The equalizer sends one element per accepted cycle (``eq_valid`` and
``eq_ready`` high). ``eq_symbol`` and ``eq_slot_start`` come with every
element. ``eq_slot_start`` is set on the first element of a slot, and
``eq_last`` on the last element of each burst. A PTRS symbol's burst carries its
``N`` PTRS elements first, in increasing subcarrier order, and then its other
elements in increasing subcarrier order. Any other burst carries its elements in
subcarrier order.

Burst framing
~~~~~~~~~~~~~

The block keeps one open burst at a time.

* An accepted element opens a burst when no burst is open, when it carries
  ``eq_slot_start``, or when its ``eq_symbol`` differs from the open burst's.
  An open burst that is ended so is cut short.
* ``eq_last`` closes the burst with its element.
* The 792nd element closes the burst. If it lacks ``eq_last``, the block then
  discards further elements until one that carries ``eq_last`` (discarded
  too). An element with another ``eq_symbol`` or with ``eq_slot_start`` ends the
  discard and opens a burst.

The sticky LENGTH error is set when a burst closes with fewer than 792 elements
or an element is discarded after the 792nd. A burst of 792 elements whose
``eq_last`` was lost sets no error.

Slots and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At an element with ``eq_slot_start`` the core copies the committed map, resets
the held estimate of both ports to 0, and forgets the previous symbol number.
After a core reset the block accepts and discards every element until one that
carries ``eq_slot_start``.

A burst that opens without ``eq_slot_start`` and whose ``eq_symbol`` is not
above the previous burst's in the same slot shows that a slot start was lost.
The block then releases every waiting symbol (below), sets the sticky LOST_SLOT
error, and discards that element and all others up to the next
``eq_slot_start``. The element that shows the loss still cuts the open burst,
which sets LENGTH if that burst is short. Elements discarded after a lost slot
start or a core reset set no LENGTH error.

Input stalls (added in release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stall cycle is a ``clk`` cycle in which ``eq_valid`` is high and ``eq_ready``
is low. The block counts stall cycles while the registered core reset is
released, from the first cycle after its release, so that software can see how
long the block held the equalizer stream off. The count is kept in ``clk``
flip-flops of the core status and read as INPUT_STALLS (interface document,
Registers).

Estimation
----------

For the ``k``-th PTRS element of a PTRS burst (``k`` below ``N``), and for each
port ``p``, the stripped value of layer ``l`` with sample ``x`` and the port's
reference ``a + jb`` for entry ``k`` is

* I: ``a xI + b xQ``
* Q: ``a xQ - b xI``

each as an 18-bit signed value, since ``-32768 - 32768`` must not wrap. The term
of port ``p`` is 16 times the sum over the layers whose ``layer_enable`` bit is
set and whose ``layer_port`` bit equals ``p``. A port with no such layer has a
term of zero.

Each port has a 28-bit accumulator for I and one for Q. At ``k`` = 0 the
accumulator loads the term. At every later PTRS element it adds the term and
clamps each component to ``[-2^27, 2^27 - 1]``. A clamp sets the sticky
saturation flag of the port. The port's sum is the accumulator after the
``N``-th PTRS element.

The scale of 16 lets four full-scale layers on one port at ``K`` = 2 saturate at
the 32nd of 33 elements (``4 x 65,536 x 16 x 32 = 2^27``), while unit-power
QPSK on four layers peaks at 48,935,040, which is 36% of full scale.

A PTRS burst that closes before its ``N``-th PTRS element gives no estimate: the
burst and every symbol that waits for it take the held estimate, and the sticky
RELEASE error is set.

Phase
-----

Vectoring
~~~~~~~~~

The phase of a port's sum ``(X, Y)`` is found by a vectoring CORDIC on 30-bit
signed values, with the angle ``z`` kept modulo 65,536.

1. If ``X < 0``, start from ``(-X, -Y)`` with ``z`` = 32,768. Otherwise start
   from ``(X, Y)`` with ``z`` = 0.
2. For ``i`` from 0 to 15: if ``Y >= 0``, set ``X += Y >>> i``,
   ``Y -= X >>> i`` and ``z += A[i]``; otherwise set ``X -= Y >>> i``,
   ``Y += X >>> i`` and ``z -= A[i]``. Both right sides use the values from
   before the step, and ``>>>`` is an arithmetic shift.
3. The phase is ``z`` modulo 65,536.

The table ``A[i] = round(atan(2^-i) x 65,536 / 2 pi)`` is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

A sum of zero on both components is a zero sum. It gives no new information, so
the port's estimate equals its held estimate, and the sticky zero-sum flag of
the port is set. The symbol still counts in ESTIMATES and sets LAST_PHASE.

The table's entries add up to an even number, so every phase from the
vectoring CORDIC is even. The effective resolution is therefore 2 in 65,536 of
a turn, and a step ``d`` is always even.

Unwrap, interpolation and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps a held estimate ``h``, which is 0 after reset, at every slot
start and at every DMRS symbol. For a PTRS symbol with phase ``e`` the step
``d`` is ``e - h`` taken modulo 65,536 as a signed value in
``[-32768, 32767]``, so that it never exceeds half a turn either way. A zero sum
gives ``d`` = 0 and ``e = h``.

.. list-table::
   :header-rows: 1

   * - class
     - phase of the symbol, modulo 65,536
   * - PTRS
     - ``e``, after which ``h`` becomes ``e``
   * - INTERP with step ``k``
     - ``h + ((d k) >>> log2 L)``, with ``h`` and ``d`` of the PTRS symbol
       that it waits for
   * - HOLD
     - ``h``
   * - released symbol
     - ``h``
   * - DMRS, OUT
     - none (identity rotation)

The division by ``L`` is an arithmetic shift, which rounds toward minus
infinity.

Rotation
~~~~~~~~

The rotation of phase ``t`` is found by a rotation CORDIC on 20-bit signed
values with 17 fraction bits and a 17-bit signed angle.

1. If ``t[15:14]`` is 01 or 10, start from ``X`` = -79,594 with
   ``z = t - 32768``. Otherwise start from ``X`` = 79,594 with ``z`` equal to
   ``t`` read as a signed 16-bit value. ``Y`` starts at 0. The value 79,594 is
   the CORDIC gain's inverse, 0.60725, with 17 fraction bits.
2. For ``i`` from 0 to 15: if ``z >= 0``, set ``X -= Y >>> i``,
   ``Y += X >>> i`` and ``z -= A[i]``; otherwise set ``X += Y >>> i``,
   ``Y -= X >>> i`` and ``z += A[i]``.
3. The cosine is ``(X + 4) >>> 3`` and the sine ``(Y + 4) >>> 3``, with 14
   fraction bits.

The identity rotation is exactly (16384, 0) and is not computed.

Symbol buffer
-------------

Every accepted burst is stored whole in a buffer of five symbol slots, since its
rotation is known only after a later PTRS symbol. The buffer uses eight
``fakeram7_256x256`` SRAMs, 2,048 words of 256 bits, each behind an
``sram_bank`` wrapper. A word holds two consecutive elements of one burst, the
earlier in bits 127 to 0. Buffer slot ``s`` occupies words ``396 s`` to
``396 s + 395``, and word ``w`` lies in SRAM ``w / 256`` at row ``w mod 256``.
Slots are taken in circular order.

A free-running phase bit allows writes in even cycles and reads in odd cycles.
At most one SRAM is accessed in any cycle, a read and a write never meet on one
SRAM, and each stream still moves one word every two cycles. The read never
passes the write inside a buffer slot.

SRAM clock (added in release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``sram_bank`` clocks its SRAM through a ``clock_gate`` whose enable is
the registered ``access``, the flip-flop that also drives the SRAM's
``ce_in``. The SRAM therefore sees a clock edge only at the end of a cycle in
which ``access`` is set, and with ``ce_in`` high at that edge. Since the SRAM
does nothing on an edge with ``ce_in`` low, reads and writes are the same as
in release 1.1 in every cycle. ``scan_en`` opens the gate, as it opens every
other gate.

Each buffer slot has a descriptor with the symbol number, the slot start flag,
the class, the PTRS count, ``K``, the RB and RE offsets, the layer-to-port bits,
the burst length and the rotation once it is known. The output side reads only
descriptors, so the buffer can hold the end of one slot and the start of the
next with different maps. Symbols leave in arrival order. When all five buffer
slots are taken and a new burst waits, ``eq_ready`` falls.

Waiting symbols and their release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An INTERP symbol waits for its PTRS symbol ``p``. Waiting symbols are released
with the held estimate, and the sticky RELEASE error is set, when one of these
comes first:

* an element with ``eq_slot_start``,
* a burst whose ``eq_symbol`` is above ``p``,
* a lost slot start,
* the close of the burst of ``p`` before its ``N``-th PTRS element.

A burst numbered ``p`` itself releases nothing, since it is the awaited PTRS
symbol, and a release never waits for another arrival. A burst below ``p``
waits with the others. RELEASE is set by the first three only when some symbol
is waiting, and always by a PTRS burst that closes early. A release at a slot
start uses the held estimate of the slot that ends.

Derotation and output
---------------------

Each layer is rotated by the rotation ``(c, s)`` of its port:

* ``yI = sat16((xI c + xQ s + 8192) >>> 14)``
* ``yQ = sat16((xQ c - xI s + 8192) >>> 14)``

which is ``x e^(-jt)`` rounded half up and saturated to 16 bits. Every layer is
rotated, whether enabled or not.

The derotator has ``LANES`` complex multipliers (4 in this build) and delivers
``LANES / 4`` elements per cycle, so a 792-element symbol leaves in 792 cycles.
Read data passes through a credit-counted pipeline into an output queue, so
that a low ``dr_ready`` never stalls the multipliers.

Output tags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``dr_symbol``
     - the burst's ``eq_symbol``
   * - ``dr_slot_start``
     - first element of a burst that opened with ``eq_slot_start``
   * - ``dr_last``
     - last stored element of each burst
   * - ``dr_ptrs``
     - element ``j`` of a PTRS burst with ``j < N``
   * - ``dr_subcarrier``
     - see below

Element ``j`` of a PTRS burst lies on subcarrier ``12 (K j + rb_offset) +
re_offset`` for ``j < N``, and for ``j >= N`` on the ``(j - N)``-th subcarrier,
counted from 0, that carries no PTRS. Element ``j`` of any other burst lies on
subcarrier ``j``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the cycle in which a symbol's last PTRS element is
accepted to the cycle in which the first derotated element that uses its
estimate is valid, with ``dr_ready`` high and nothing earlier in the output
queue. The bound is 52 cycles. The planned pipeline takes 34.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register and extractor
     - 2
   * - reference stripping and layer sums
     - 3
   * - accumulator and hand-off
     - 2
   * - vectoring CORDIC, two iterations a cycle
     - 9
   * - unwrap and interpolation
     - 2
   * - rotation CORDIC, two iterations a cycle
     - 9
   * - rotation transport to the east strip
     - 2
   * - multiply, round, saturate, output register
     - 5

The SRAM read for the oldest waiting symbol is issued before its rotation is
known, so that the data waits in the read pipeline.

Through bus
-----------

``thru_in_data`` and ``thru_in_ctrl`` reach ``thru_out_data`` and
``thru_out_ctrl`` exactly two ``clk`` cycles later, unchanged, through two
register stages of scan flip-flops without reset, clock gate or logic. Since
the kit's scan flip-flops have only an inverted output, the first stage holds
the bus and the second its complement, so the two inversions cancel and no cell
but a buffer stands between a pin and its flip-flop.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz (941 ps). ``axi_clk`` runs at 531.25 MHz (1,882 ps),
divided from ``clk`` outside the block, with each rising edge aligned to every
other rising edge of ``clk``. The two clocks are synchronous and are timed
together. At the block's pins ``axi_clk`` may lead or lag ``clk`` by up to 30 ps.
Only the AXI slave and the staged and committed map registers run on
``axi_clk``.

The 1.2 GHz grade of release 1.3 runs ``clk`` at 833 ps and ``axi_clk`` at
1,666 ps, in the same relation. Its function and cycle behaviour are those
given here, so every figure in cycles holds for it unchanged.

The tall derivative of release 1.4 runs both clocks at the periods above, with
the function and cycle behaviour given here, in an outline of its own (see RTL
freeze and outline).

Transfers between the clocks work at either phase of ``axi_clk``. Events of
the core (sticky errors, counters, saturation flags, last phases) are kept in
``clk`` flip-flops that the AXI slave reads as synchronous data. A request from
the AXI side (write-one-to-clear, counter clear) toggles an ``axi_clk`` flag,
and the core turns each toggle into exactly one ``clk`` pulse. The committed
map is a level that the core copies at a slot start.

Both resets are active low and synchronous to their own clock. Each is
registered once at the clock and then distributed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 2 ``clk`` cycles
     - clears the input, the buffer, the estimates, the pipelines and the
       core status, then drops input until ``eq_slot_start``
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - returns the staged and committed registers to their defaults and ends
       any AXI transfer, while the core finishes its slot with its own copy
       of the map

The reset takes effect one cycle after the pin is sampled low. An element or
AXI transfer accepted in that cycle is lost. While the registered reset is
asserted ``eq_ready`` and every AXI ready are low, and they may rise in the
first cycle after it is released. A request from the AXI side whose write
response has been given is performed even if ``axi_rst_n`` follows at once. A
write that is performed at the edge that samples ``axi_rst_n`` low gets no
response and may or may not act. A core reset alone leaves the AXI registers
unchanged, and an AXI reset alone leaves the core status unchanged.

Modes
-----

In ``func`` mode ``scan_en`` is 0 and both clocks run at speed. In ``shift``
mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every flip-flop is a scan
flip-flop on one of 16 chains. Chain 15 holds the ``axi_clk`` flip-flops and
chains 0 to 14 the ``clk`` flip-flops, balanced within 5%, so no chain mixes
clocks. Every chain starts and ends beside the scan pins on the west edge.
Clock gates are ``ICG`` cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable.

In the tall derivative chains 0 to 14 also hold 148 spare flip-flops on
``clk``, whose ``D`` is tied low. They shift like every other flip-flop and
take no part in the function.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``abb0b5f``. The outline that the 52% starting
utilization gives is fixed with it.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 245.376
     - 245.430
     - 60,223
   * - core
     - 243.216
     - 243.270
     - 59,167

Height over width is 1.0002. After the freeze an RTL change needs a reason from
a report, a review or a failing test, recorded under ``runs/``.

Releases 1.1 and 1.2 leave the frozen RTL in place. Their changes are kept as
patches in ``eco/``, which make applies to a copy of the RTL, the model and the
testbench, so that the frozen files still build release 1.0. Release 1.2 adds
one patch of the RTL, applied after those of release 1.1, and changes neither
the model nor the testbench. The 1.2 GHz grade of release 1.3 synthesizes
the RTL of release 1.2 for its shorter period and adds no patch.

The tall derivative of release 1.4 synthesizes the RTL of release 1.2 at
941 ps, adds no patch, and is laid out in an outline of its own, fixed for a
slot 1.25 times as tall as it is wide.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 219.726
     - 274.050
     - 60,216
   * - core
     - 217.566
     - 271.890
     - 59,154

Height over width is 1.2497 for the core and 1.2472 for the die. The
starting utilization is 52.41% with the spare cells.
