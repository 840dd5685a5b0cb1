# buffers only on the through bus, then the Vt stage on the global routes
source [file join [file dirname [info script]] .. bus_buffers.tcl]
estimate_parasitics -global_routing

# The extracted timing read 18.5 ps below this stage's estimate in the trial (-8.4 against +10.1 ps), so the
# swap here aims at 20 ps.
set ::vt_swap_stage grt
set ::vt_swap_budget 0.28
set ::vt_swap_margin 20
source [file join [file dirname [info script]] vt_swap.tcl]
