First synthesis
===============

The first synthesis of the complete RTL set the size of the derotator and the
outline. It ran ``make synth`` (``LANES`` 4) and ``make synth-units`` at
``LANES`` 4 and 2, with the SS libraries of LVT and RVT cells, against
``constraints/flow.sdc``. The count runs keep the eight units apart and so
differ from the flat netlist by a few percent.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - LANES 4
     - LANES 2
   * - ``through_bus``
     - 1,100
     - 1,040
     - 1,040
   * - ``axi_regs``
     - 1,500
     - 1,566
     - 1,562
   * - ``core_status``
     - 800
     - 297
     - 292
   * - ``ptrs_extractor``
     - 800
     - 2,321
     - 2,310
   * - ``ptrs_estimator``
     - 4,000
     - 3,130
     - 2,871
   * - ``phase_unit``
     - 9,000
     - 15,101
     - 14,355
   * - ``symbol_buffer`` (with its 8 SRAMs)
     - 6,000
     - 12,096
     - 12,083
   * - ``derotator``
     - 14,000
     - 14,257
     - 10,655
   * - top
     -
     - 24
     - 23
   * - total, units kept apart
     - 37,000
     - 49,832
     - 45,191
   * - total, flat netlist
     -
     - 48,698
     - 43,794

The flat netlist at ``LANES`` 4 holds 13,105 registers and 29,642.3 um2, of
which 22,344 um2 are SRAMs. Synthesis estimated the 941 ps clock as met with
13 ps to spare (4 ps at ``LANES`` 2), by its own estimate of the wires and
the clock tree.

``LANES`` stays at 4, whose count (48,698) lies 1,302 cells from the planned
50,000, against 6,206 at ``LANES`` 2. The phase unit and the symbol buffer
are each about twice their estimate and the other units are near theirs.

No SLVT library was read, so the SLVT share is 0%. The netlist holds LVT and
RVT cells, and every flip-flop is an LVT ``DFFHQN``.

The RTL was still being completed while these runs were made, so later
netlists differ by some hundred cells. The last one, from which the outline
in the floorplan document is derived, has 47,877 cells and 12,873 registers
in 29,528.8 um2.
