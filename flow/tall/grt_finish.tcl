# buffers only on the through bus, then the Vt stage on the global routes
source [file join [file dirname [info script]] .. bus_buffers.tcl]
estimate_parasitics -global_routing

# The extraction read up to 12 ps below this stage's estimate on the derivative's second layout (the first vector
# stage of the phase unit: +20.2 ps here, +8.0 ps routed), so the swap here aims at 30 ps.
set ::vt_swap_stage grt
set ::vt_swap_budget 0.28
set ::vt_swap_margin 30
# scan_en is timed on clk with its budget, without the grade's multicycle
set ::vt_swap_scan_en_multicycle 0
source [file join [file dirname [info script]] .. g1200 vt_swap.tcl]
