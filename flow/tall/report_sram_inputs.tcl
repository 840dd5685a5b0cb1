# SRAM inputs with a hold buffer anywhere on the repeaters and inverters between the input and its register
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

set inputs 0
set padded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        incr inputs
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
            set source NULL
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set source $other } }
            if {$source eq "NULL"} break
            set cell [$source getInst]
            if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} break
            if {[regexp {^(hold|eco_hold)\d*$} [$cell getName]]} {
                dict set padded [$inst getName]/[[$iterm getMTerm] getName] [$cell getName]
                break
            }
            set net [[$cell findITerm A] getNet]
        }
    }
}
puts "sram inputs: $inputs, behind a hold buffer: [dict size $padded]"
dict for {pin cell} $padded { puts "  $pin behind $cell" }
