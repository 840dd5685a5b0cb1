Flow checks on bad inputs
=========================

The placement checks of ``make ci-place`` were each run once on an input
that is known to be wrong, to see them fail. The inputs are in
``tests/cases/flow/``, and the placed database of the run place-setup-repair
served as the design.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/check_constraints.tcl``
     - ``unmatched_port.sdc``: the flow constraints and one output delay on
       ``dr_subcarier*``
     - exit 1, ``get_ports dr_subcarier* matches nothing``
   * - ``flow/check_constraints.tcl``
     - ``clocks_only.sdc``: the two clocks without port delays
     - exit 1, the unconstrained endpoints listed, then
       ``tests/cases/flow/clocks_only.sdc leaves endpoints unconstrained or
       clocks unset``
   * - ``flow/check_placed.tcl``
     - the database after global placement, whose cells are not yet on rows
       and so not on the rails
     - exit 1, ``grid of VDD: PSM-0069`` and the same for ``VSS``
   * - ``flow/check_placed.tcl``
     - the placed database after ``broken_placement.tcl``: one SRAM moved by
       1 and 7 nm, one moved onto its neighbour, one moved out of the core,
       and one cell's ``VDD`` pin disconnected
     - exit 1, five failures

The failures of the last run::

  placement check failed: pin rd_out[0] of u_symbol_buffer.u_bank1.u_sram is off the M4 tracks
  placement check failed: u_symbol_buffer.u_bank3.u_sram overlaps u_symbol_buffer.u_bank2.u_sram
  placement check failed: u_symbol_buffer.u_bank4.u_sram leaves the core
  placement check failed: pin rd_out[0] of u_symbol_buffer.u_bank4.u_sram is off the M4 tracks
  placement check failed: _052989_/VDD is not on a power net

The manufacturing grid of the kit is one database unit, so no placement can
be off it, and that test was not seen to fail. On the placed database without
the faults all three checks pass.
