# The detailed placement stage sets no dont-use list of its own, and its repair took SLVT cells until this one was
# set here. SLVT comes only from the Vt stage.
set_dont_use $::env(DONT_USE_CELLS)

# setup repair on the placed design; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Vt stage. Each stage's estimate read 4 to 6 ps above the next one's in the trial (placement +16.2, tree
# +9.9, global route +5.8 ps), so every stage aims its swap at 10 ps.
set ::vt_swap_stage place
set ::vt_swap_budget 0.28
set ::vt_swap_margin 10
source [file join [file dirname [info script]] vt_swap.tcl]
