name,figure,value
shawville_cpe,bench_full_rate_end_ns,20934
shawville_cpe,bench_ptrs_latency_cycles,32
shawville_cpe,bench_symbol_cycles,792
shawville_cpe,bench_through_cycles,2
shawville_cpe,cell_area_um2,9712.88
shawville_cpe,core_area_um2,59167.2
shawville_cpe,die_area_um2,60222.6
shawville_cpe,excepted_endpoints,0
shawville_cpe,exceptions,2
shawville_cpe,hold_slack_ns,0.012734
shawville_cpe,period_ns,0.941
shawville_cpe,power_mw,86.3448
shawville_cpe,setup_slack_ns,0.027754
shawville_cpe,synth_cells,48835
shawville_cpe,timed_endpoints,57524
shawville_cpe,wire_length_um,708437
shawville_cpe-eco1,bench_full_rate_end_ns,20934
shawville_cpe-eco1,bench_ptrs_latency_cycles,32
shawville_cpe-eco1,bench_symbol_cycles,792
shawville_cpe-eco1,bench_through_cycles,2
shawville_cpe-eco1,cell_area_um2,9731.38
shawville_cpe-eco1,core_area_um2,59167.2
shawville_cpe-eco1,die_area_um2,60222.6
shawville_cpe-eco1,excepted_endpoints,0
shawville_cpe-eco1,exceptions,2
shawville_cpe-eco1,hold_slack_ns,0.012734
shawville_cpe-eco1,period_ns,0.941
shawville_cpe-eco1,power_mw,86.3464
shawville_cpe-eco1,setup_slack_ns,0.027717
shawville_cpe-eco1,synth_cells,48615
shawville_cpe-eco1,timed_endpoints,57590
shawville_cpe-eco1,wire_length_um,709821
shawville_cpe-eco2,bench_full_rate_end_ns,20934
shawville_cpe-eco2,bench_ptrs_latency_cycles,32
shawville_cpe-eco2,bench_symbol_cycles,792
shawville_cpe-eco2,bench_through_cycles,2
shawville_cpe-eco2,cell_area_um2,9733.83
shawville_cpe-eco2,core_area_um2,59167.2
shawville_cpe-eco2,die_area_um2,60222.6
shawville_cpe-eco2,excepted_endpoints,0
shawville_cpe-eco2,exceptions,2
shawville_cpe-eco2,hold_slack_ns,0.012734
shawville_cpe-eco2,period_ns,0.941
shawville_cpe-eco2,power_mw,65.3906
shawville_cpe-eco2,setup_slack_ns,0.031087
shawville_cpe-eco2,synth_cells,48831
shawville_cpe-eco2,timed_endpoints,57606
shawville_cpe-eco2,wire_length_um,709870
shawville_cpe_g1200,bench_full_rate_end_ns,18532
shawville_cpe_g1200,bench_ptrs_latency_cycles,32
shawville_cpe_g1200,bench_symbol_cycles,792
shawville_cpe_g1200,bench_through_cycles,2
shawville_cpe_g1200,cell_area_um2,10710.4
shawville_cpe_g1200,core_area_um2,59167.2
shawville_cpe_g1200,die_area_um2,60222.6
shawville_cpe_g1200,excepted_endpoints,0
shawville_cpe_g1200,exceptions,2
shawville_cpe_g1200,hold_slack_ns,0.012448
shawville_cpe_g1200,period_ns,0.833
shawville_cpe_g1200,power_mw,70.5777
shawville_cpe_g1200,setup_slack_ns,0.020446
shawville_cpe_g1200,synth_cells,50709
shawville_cpe_g1200,timed_endpoints,57606
shawville_cpe_g1200,wire_length_um,717306
shawville_cpe_tall,bench_full_rate_end_ns,20934
shawville_cpe_tall,bench_ptrs_latency_cycles,32
shawville_cpe_tall,bench_symbol_cycles,792
shawville_cpe_tall,bench_through_cycles,2
shawville_cpe_tall,cell_area_um2,10304.7
shawville_cpe_tall,core_area_um2,59154
shawville_cpe_tall,die_area_um2,60215.9
shawville_cpe_tall,excepted_endpoints,0
shawville_cpe_tall,exceptions,2
shawville_cpe_tall,hold_slack_ns,0.011657
shawville_cpe_tall,period_ns,0.941
shawville_cpe_tall,power_mw,67.6196
shawville_cpe_tall,setup_slack_ns,0.03771
shawville_cpe_tall,synth_cells,48831
shawville_cpe_tall,timed_endpoints,57902
shawville_cpe_tall,wire_length_um,712676
