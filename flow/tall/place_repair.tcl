# The detailed placement stage sets no dont-use list of its own, so it is set here. SLVT comes only from the Vt stage.
# The list holds the scan flip-flops, which therefore keep the LVT of the swap; a trial gives this stage a list
# without them (PLACE_DONT_USE_CELLS), as release 1.0's stage, which set none, left its repair free to size them.
set_dont_use [expr {[info exists ::env(PLACE_DONT_USE_CELLS)] ? $::env(PLACE_DONT_USE_CELLS) : $::env(DONT_USE_CELLS)}]

# setup repair on the placed design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Hold waits for the clock tree. The setup repair still pads a few ends for hold against ideal clocks (9 in the
# derivative, 5 of them SRAM inputs), so those buffers come out again.
set block [ord::get_db_block]
set padding [lmap inst [$block getInsts] { expr {[regexp {^hold\d+$} [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $padding]} { remove_buffers {*}$padding }
puts "hold buffers of the placement repair taken out: [llength $padding]"
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Vt stage. Each stage's estimate read 4 to 6 ps above the next one's in release 1.3, so every stage aims its swap
# at 10 ps.
set ::vt_swap_stage place
set ::vt_swap_budget 0.28
set ::vt_swap_margin 10
# scan_en is timed on clk with its budget, without the grade's multicycle
set ::vt_swap_scan_en_multicycle 0
source [file join [file dirname [info script]] .. g1200 vt_swap.tcl]
