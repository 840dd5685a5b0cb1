# Hold is left to the tree stage and to the ECO stage on the extracted layout. The global route's estimate reads the
# clock at the far ends of the tree up to 8 ps later, against the budgets' reference register, than the placement
# estimate and the extraction do, and in release 1.3 its hold repair padded the through-bus inputs that the tree
# stage had already repaired (2,694 buffers and 1,522 resizes, 22 ps of surplus at FF once extracted). The repair
# of this stage is therefore for setup only.
rename repair_timing_helper repair_timing_both
proc repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
}
