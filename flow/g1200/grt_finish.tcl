# buffers only on the through bus, then the Vt stage on the global routes
source [file join [file dirname [info script]] .. bus_buffers.tcl]
estimate_parasitics -global_routing

set ::vt_swap_stage grt
set ::vt_swap_budget 0.28
set ::vt_swap_margin 10
source [file join [file dirname [info script]] vt_swap.tcl]
