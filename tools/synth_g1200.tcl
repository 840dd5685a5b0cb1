lassign $argv out_dir file_list lanes unit_modules
file mkdir $out_dir
set_thread_count 8

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef

# every flip-flop must have a scan twin, so the Q-output flop and the asynchronous one are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRH*}

# flip-flops come from the first threshold only
set_dont_use {DFF*_ASAP7_75t_R}

# sources
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top shawville_cpe -parameter LANES=$lanes {*}$sources

# a count run keeps the units apart
if {$unit_modules ne ""} {
    set_keep_hierarchy {*}$unit_modules
}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/g1200/layout.sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/shawville_cpe.v
