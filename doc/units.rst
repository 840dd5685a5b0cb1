Shawville-CPE units
===================

The RTL is split into the units below, one module per file under ``rtl/``. The
types named here are in ``cpe_pkg``. Every unit on ``clk`` takes the registered
core reset ``rst_n`` (active low, synchronous) and ``scan_en`` for its clock
gates. The AXI-side units take the registered ``axi_rst_n``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - planned cells
   * - ``through_bus``
     - two stages of 520 scan flip-flops, no reset, no gating, no logic
     - 1,100
   * - ``axi_regs``
     - AXI4-Lite slave, staged and committed map and reference registers
     - 1,500
   * - ``core_status``
     - sticky errors, counters, input stall counter (added in release 1.1),
       last phases, on ``clk``
     - 800
   * - ``ptrs_extractor``
     - input register, burst framing, map copy, classes, PTRS tags
     - 800
   * - ``ptrs_estimator``
     - reference stripping, layer sums, two accumulators
     - 4,000
   * - ``phase_unit``
     - symbol event queue, vectoring CORDIC, unwrap, interpolation and hold,
       rotation CORDIC
     - 9,000
   * - ``symbol_buffer``
     - write packing, five buffer slots with descriptors, eight ``sram_bank``
       wrappers, read pipeline; in release 1.2 each ``sram_bank`` clocks its
       SRAM through a ``clock_gate`` enabled by its registered ``access``
     - 6,000
   * - ``derotator``
     - ``LANES`` complex multipliers, rounding, saturation, output queue and
       output tags
     - 14,000
   * - ``clock_gate``
     - wrapper around an ICG cell, with ``scan_en`` on the test enable
     - one cell each

Interfaces between units
------------------------

All signals are on ``clk`` unless noted, with valid strobes active high.

Burst write stream, from ``ptrs_extractor`` to ``symbol_buffer``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wr_valid``
     - 1
     - an element for the buffer
   * - ``wr_data``
     - 128
     - the element
   * - ``wr_first``
     - 1
     - the element opens a burst, ``wr_desc`` is valid
   * - ``wr_desc``
     - ``descriptor_t``
     - descriptor of the burst that opens
   * - ``wr_end``
     - 1
     - the element is the last of its burst
   * - ``wr_cut``
     - 1
     - the open burst ended with the previous element. It may come alone or
       with a ``wr_first`` element.
   * - ``wr_open_ready``
     - 1
     - from the buffer: an element with ``wr_first`` may be presented in this
       cycle. Elements without ``wr_first`` are always taken.

Rotation stream, from ``phase_unit`` to ``symbol_buffer``: ``rot_valid`` and
``rot_data`` (``rotation_t``). Exactly one record per burst, in burst order, so
that the ``n``-th record since reset belongs to the ``n``-th burst presented
with ``wr_first``. A record may arrive before its burst's first element, and the
buffer queues up to eight records. There is no back-pressure.

Read stream, from ``symbol_buffer`` to ``derotator``: elements in burst order
with the rotation, layer-to-port bits and output tags of their burst, with a
credit return from the derotator's output queue.

Events, from the core units to ``core_status``: one-cycle pulses in
``events_t`` (length, release, lost slot, config, saturation per port, zero
sum per port, burst stored, estimate formed), with ``last_phase0`` and
``last_phase1`` valid with the estimate pulse.

Configuration, from ``axi_regs`` to ``ptrs_extractor``: ``committed_map``
(``map_t``), ``axi_clk`` flip-flops read as synchronous data at a slot start.

Status, from ``core_status`` to ``axi_regs``: ``status`` (``status_t``) in
``clk`` flip-flops, and from ``axi_regs`` to ``core_status`` the toggle flags
``clear_toggle`` with ``clear_mask[7:0]`` for write-one-to-clear and
``counter_clear_toggle``, each turned into one ``clk`` pulse in the core.
Release 1.1 adds ``input_stall_count`` (16 bits) to ``status_t``.

Input handshake, from the top to ``core_status`` (added in release 1.1):
``eq_valid`` from its port and ``eq_ready`` as ``ptrs_extractor`` drives the
port. The input stall counter takes them, and its 16 flip-flops have a clock
gate of their own (``u_stall_gate``), like the symbol and estimate counters.
The gate's enable leaves out stall cycles once the count reaches 65,535, so the
count saturates without a clamp in the adder.
