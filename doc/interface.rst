Shawville-CPE interface
=======================

This document gives every port and register of ``shawville_cpe`` and the
outcome wherever two requests can meet on one register or resource. Function,
formats and timing rules are in the specification (Shawville-CPE
specification). It describes release 1.1, which adds the INPUT_STALLS register
to release 1.0 and changes no port.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are zero. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget in / out (ps)
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - 380
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     -
     - AXI clock, 1,882 ps, aligned to every other ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - west
     - 940
     - AXI reset, active low
   * - ``eq_valid``, ``eq_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - 380 / 380
     - equalizer stream handshake
   * - ``eq_data``
     - in
     - 128
     - ``clk``
     - west
     - 380
     - four layers, layer ``l`` in bits ``32l+31`` to ``32l``, I low
   * - ``eq_symbol``
     - in
     - 4
     - ``clk``
     - west
     - 380
     - symbol number in the slot, 0 to 13
   * - ``eq_slot_start``
     - in
     - 1
     - ``clk``
     - west
     - 380
     - first element of a slot
   * - ``eq_last``
     - in
     - 1
     - ``clk``
     - west
     - 380
     - last element of a burst
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - 380 / 380
     - derotated stream handshake
   * - ``dr_data``
     - out
     - 128
     - ``clk``
     - east
     - 380
     - derotated element, same layout as ``eq_data``
   * - ``dr_symbol``
     - out
     - 4
     - ``clk``
     - east
     - 380
     - symbol number
   * - ``dr_slot_start``
     - out
     - 1
     - ``clk``
     - east
     - 380
     - first element of a slot
   * - ``dr_last``
     - out
     - 1
     - ``clk``
     - east
     - 380
     - last element of a burst
   * - ``dr_ptrs``
     - out
     - 1
     - ``clk``
     - east
     - 380
     - PTRS element
   * - ``dr_subcarrier``
     - out
     - 10
     - ``clk``
     - east
     - 380
     - subcarrier, 0 to 791
   * - ``thru_in_data``, ``thru_in_ctrl``
     - in
     - 512, 8
     - ``clk``
     - south
     - 510
     - through bus in
   * - ``thru_out_data``, ``thru_out_ctrl``
     - out
     - 512, 8
     - ``clk``
     - north
     - 470
     - through bus out, two cycles later
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - ``axi_clk``
     - west
     - 940 / 940
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - 380 (4,000 in shift)
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``axi_clk``
     - west
     - 380 (4,000 in shift)
     - scan chains, chain 15 on ``axi_clk``

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Streams
-------

Both streams transfer in a cycle where valid and ready are high. ``eq_valid``
may fall before its element is accepted. ``dr_valid``, ``dr_data`` and the
output tags stay stable while ``dr_ready`` is low.

``eq_ready`` does not depend on ``eq_valid`` in the same cycle. It is low while
the registered core reset is asserted and while a new burst waits for a free
buffer slot or for the buffer's write queue (two words, which can only be full
after a burst of odd length). It is high in the first cycle after the
registered core reset is released. Release 1.0 behaves the same, although its
edition of this document stated that ``eq_ready`` was still low in that cycle.

When a new burst waits, ``eq_ready`` falls after at most three elements,
counted from the first element of the waiting burst, have been accepted. Every
later element waits behind that burst, also one that is then discarded (after
a lost slot start or after the 792nd element of a burst). A buffer slot is free
again once the last element of its burst has passed from the buffer to the
derotator. The derotator holds at most six elements that have not been taken
at ``dr_ready``.

AXI4-Lite slave
---------------

The write and read channels work independently, with one transfer of each in
flight.

* ``s_axi_awready`` is high when no write address is held and no write
  response is pending, and ``s_axi_wready`` likewise for write data. Address
  and data may come in either order. The write is performed at the edge at
  which ``s_axi_bvalid`` rises, one cycle after both are held. The address and
  data are released by the B handshake.
* ``s_axi_arready`` is high when no read address is held and no read response
  is pending. The register is
  sampled at the edge at which ``s_axi_rvalid`` rises, one cycle after the AR
  handshake.
* Addresses are byte addresses with bits 1 and 0 ignored. ``s_axi_wstrb``
  selects the bytes written, also for the control and status registers.
* An address that is in no row of the register table answers SLVERR (2'b10)
  with read data 0, and a write there changes nothing. Every other access
  answers OKAY, also a write to a read-only register, which changes nothing.
* COMMIT, CLEAR_COUNTERS and the write-one-to-clear of STATUS act only when
  byte lane 0 is strobed.
* While ``axi_rst_n`` (registered) is asserted every ready and valid of the
  slave is low, and held addresses and pending responses are dropped.

Registers
---------

All registers are 32 bits. Reset values are 0 unless the table gives another.
"Staged" registers are written by software and copied to the committed set by
COMMIT. The committed set can be read at the staged address plus 0x100.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 31:0 constant 0x43504531
   * - 0x004
     - CONTROL
     - WO
     - 0 COMMIT, 1 CLEAR_COUNTERS (write 1; reads as 0)
   * - 0x008
     - STATUS
     - RW1C
     - 0 LENGTH, 1 RELEASE, 2 LOST_SLOT, 3 CONFIG, 4 SAT0, 5 SAT1, 6 ZERO0,
       7 ZERO1
   * - 0x00C
     - SYMBOLS
     - RO
     - 15:0 bursts stored in the buffer, counted when they open, wrapping
   * - 0x010
     - ESTIMATES
     - RO
     - 15:0 PTRS symbols whose estimates were formed, one count for both
       ports (a zero sum counts), wrapping
   * - 0x014
     - LAST_PHASE
     - RO
     - 15:0 port 0, 31:16 port 1, held estimate after the last PTRS estimate
   * - 0x018
     - INPUT_STALLS
     - RO
     - 15:0 stall cycles, saturating at 65,535 (added in release 1.1)
   * - 0x020
     - MAP_ALLOC
     - RW staged
     - 3:0 ``alloc_first``, 11:8 ``alloc_length`` (reset 14)
   * - 0x024
     - MAP_DMRS
     - RW staged
     - 13:0 ``dmrs_mask`` (reset 0x0004)
   * - 0x028
     - MAP_PTRS
     - RW staged
     - 1:0 ``time_density``, 4 ``freq_density``, 9:8 ``rb_offset``,
       19:16 ``re_offset``
   * - 0x02C
     - MAP_LAYERS
     - RW staged
     - 3:0 ``layer_enable`` (reset 0xF), 11:8 ``layer_port``
   * - 0x040, 0x044, 0x048
     - REF0_0 to REF0_2
     - RW staged
     - port 0 reference entries 0 to 15, 16 to 31, and 32 in bits 1:0
   * - 0x050, 0x054, 0x058
     - REF1_0 to REF1_2
     - RW staged
     - port 1 reference entries, as for port 0
   * - 0x120 to 0x12C, 0x140 to 0x148, 0x150 to 0x158
     - committed set
     - RO
     - the committed values of the staged register 0x100 below

Bits that the table does not name read as 0 and ignore writes.

INPUT_STALLS counts every ``clk`` cycle in which ``eq_valid`` is high and
``eq_ready`` is low, from the first cycle after the registered core reset is
released. The count stops at 65,535 and stays there until it is cleared.
CLEAR_COUNTERS clears it together with SYMBOLS and ESTIMATES, and a core reset
clears it. An AXI reset alone leaves it unchanged. The AXI slave reads it as
synchronous data, like the other counters. In release 1.0 the address 0x018
was in no row of the table and answered SLVERR.

Status latency
--------------

A core event reaches its register at the ``clk`` edge given below, counted
from the edge at which the element that causes it is accepted, so every read
sampled after that edge sees it. The figures hold for an element that passes
the extractor's input register in the cycle after it is accepted. An element
that waits in the input register or the skid register, as the elements behind
a burst that waits for a buffer slot do, adds the cycles that it waits. A
write-one-to-clear or CLEAR_COUNTERS acts in the core at the first ``clk`` edge
after the edge at which it is performed, so every read sampled after that edge
sees it.

.. list-table::
   :header-rows: 1

   * - register
     - counted from
     - edge
   * - LENGTH, RELEASE, LOST_SLOT, CONFIG, SYMBOLS
     - the element that causes the event. A burst that waits for a buffer
       slot is counted in SYMBOLS from its first element, before it has its
       slot.
     - 2
   * - SAT0, SAT1
     - the PTRS element at which a sum of the port clamps
     - 6
   * - ZERO0
     - the symbol's last PTRS element, ``k`` = ``N`` - 1
     - 15
   * - ZERO1
     - the symbol's last PTRS element
     - 16
   * - ESTIMATES, LAST_PHASE
     - the symbol's last PTRS element
     - 17 + 2 ``w``, where ``w`` (0 to 3) is the number of INTERP symbols
       that wait for this PTRS symbol
   * - INPUT_STALLS
     - the edge that begins the stall cycle
     - 1
   * - STATUS after a write-one-to-clear, SYMBOLS, ESTIMATES and
       INPUT_STALLS after CLEAR_COUNTERS
     - the edge at which the write is performed
     - 1

The figure for ESTIMATES and LAST_PHASE holds when the PTRS symbol's event has
reached the head of the phase unit's event queue by the time its sums leave
the vectoring, so that its result is not queued. No run of the testbench
writes the phase unit's result queue, but no proof yet shows that none can
(Shawville-CPE verification, Coverage and mutants).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read of one register, performed at the same edge
     - the read returns the value from before the write
   * - COMMIT and the core's map copy at an ``eq_slot_start`` element
     - the core copies the committed set as it stands at the edge at which
       that element is accepted. A COMMIT performed at the same edge is not
       seen by that slot, one performed at an earlier edge is. Bench rule: a
       COMMIT whose B response was seen before the slot start was offered is
       used by that slot.
   * - staged write during a slot
     - never changes the slot in progress
   * - STATUS write-one-to-clear and a core event on the same bit, in the
       cycle in which the clear reaches the core
     - the event wins, the bit stays set
   * - CLEAR_COUNTERS and a counted event in the same cycle
     - the clear wins, the counter reads 0
   * - CLEAR_COUNTERS and a stall cycle, in the cycle in which the clear
       reaches the core (added in release 1.1)
     - the clear wins, INPUT_STALLS reads 0 and the stall is not counted
   * - a stall cycle that ends at the edge at which INPUT_STALLS is sampled
       for a read (added in release 1.1)
     - the read returns the count from before that cycle
   * - ``eq_valid`` high while the registered core reset is asserted (added
       in release 1.1)
     - not counted. INPUT_STALLS is held at 0, and counting starts in the
       first cycle after the release.
   * - read and write of one SRAM
     - never in one cycle: writes only in even cycles, reads only in odd
   * - read and write pointers of one buffer slot
     - the read of a word is issued only after its write; an open burst is
       read no faster than it is written
   * - a new burst while all five buffer slots are taken
     - ``eq_ready`` falls and the burst waits
   * - STATUS write-one-to-clear or CLEAR_COUNTERS performed while ``rst_n``
       is asserted, before the edge that samples it high
     - no effect beyond the core reset, which clears the core status anyway.
       One performed at that edge acts in the first cycle after the release.
   * - COMMIT while ``rst_n`` is asserted
     - performed, since the committed set is on the AXI side. The core uses it
       from its next slot start.
