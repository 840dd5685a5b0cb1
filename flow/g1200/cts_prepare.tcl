# Each SRAM's clock comes from its own clock gate. The tree builder would put the gates on a macro tree of their
# own, clocked far ahead of their flip-flops, so their clock inputs stay off the net while the tree is built, and
# cts_finish.tcl hangs them on a channel buffer tapped from the register tree.
set block [ord::get_db_block]
set ::sram_gate_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} { error "[$inst getName]/clk is not driven by a clock gate" }
    set pin [$gate findITerm CLK]
    lappend ::sram_gate_clocks [list $inst $gate [[$pin getNet] getName]]
    $pin disconnect
}
puts "sram clock gates held off the tree: [llength $::sram_gate_clocks]"

# clock wires are estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5

# Each clock gate drives the root of a subtree. Synthesis sized them for their enable, and the small ones left
# edges over 60 ps there at SS, so every gate below the size of four gets that size before the tree is built.
set resized 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx[123]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    incr resized
}
puts "clock gates resized: $resized"
