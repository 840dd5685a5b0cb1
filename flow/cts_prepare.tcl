# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of their flip-flops.
# Their clock pins stay off the net while the tree is built, and cts_finish.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "sram clock pins held off the tree: [llength $::sram_clock_pins]"

# clock wires are estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5

# Each clock gate drives the root of a subtree. Synthesis sized them for their enable, and the small ones left
# edges over 60 ps there at SS, so every gate below the size of four gets that size before the tree is built.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx[123]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    incr resized
}
puts "clock gates resized: $resized"
