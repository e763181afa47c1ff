name,figure,value
sequencer,bench_export_issues_per_cycle,1
sequencer,bench_lds_issues_per_cycle,1
sequencer,bench_salu_issues_per_cycle,1
sequencer,bench_valu_issues_per_cycle,1
sequencer,bench_vmem_issues_per_cycle,1
sequencer,cell_area_um2,13136.6
sequencer,core_area_um2,39211.9
sequencer,die_area_um2,40144.9
sequencer,excepted_endpoints,220
sequencer,exceptions,13
sequencer,hold_slack_ns,0.006054
sequencer,max_delays_ns,11.25
sequencer,period_ns,1.25
sequencer,power_mw,31.4129
sequencer,setup_slack_ns,-0.004833
sequencer,synth_cells,80501
sequencer,timed_endpoints,70388
sequencer,wire_length_um,1.04684e+06
sequencer_reduced,bench_export_issues_per_cycle,1
sequencer_reduced,bench_lds_issues_per_cycle,1
sequencer_reduced,bench_salu_issues_per_cycle,1
sequencer_reduced,bench_valu_issues_per_cycle,1
sequencer_reduced,bench_vmem_issues_per_cycle,1
sequencer_reduced,cell_area_um2,12524.1
sequencer_reduced,core_area_um2,36023.4
sequencer_reduced,die_area_um2,36933.3
sequencer_reduced,excepted_endpoints,220
sequencer_reduced,exceptions,13
sequencer_reduced,hold_slack_ns,0.002697
sequencer_reduced,max_delays_ns,11.25
sequencer_reduced,period_ns,1.25
sequencer_reduced,power_mw,30.8474
sequencer_reduced,setup_slack_ns,0.014008
sequencer_reduced,synth_cells,66449
sequencer_reduced,timed_endpoints,68478
sequencer_reduced,wire_length_um,889718
