# functional mode holds the scan flip-flops and clock gates on their functional inputs
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] budgets.sdc]
