name,figure,value
cde,bench_idle_from_ns,415
cde,bench_idle_to_ns,3237
cde,bench_lanes,32
cde,bench_load_from_ns,7437
cde,bench_load_to_ns,21890
cde,bench_sweep_cycles,1024
cde,cell_area_um2,6699.68
cde,core_area_um2,21521.4
cde,die_area_um2,25499.9
cde,excepted_endpoints,283
cde,exceptions,15
cde,hold_slack_ns,0.009096
cde,max_delays_ns,4.941
cde,period_ns,0.941
cde,power_mw,47.3749
cde,setup_slack_ns,0.028155
cde,sweep_lane_cycles,32768
cde,synth_cells,40859
cde,timed_endpoints,32980
cde,wire_length_um,267095
cde-1g25,bench_idle_from_ns,362
cde-1g25,bench_idle_to_ns,2761
cde-1g25,bench_lanes,32
cde-1g25,bench_load_from_ns,6328
cde-1g25,bench_load_to_ns,18615
cde-1g25,bench_sweep_cycles,1024
cde-1g25,cell_area_um2,6843.55
cde-1g25,core_area_um2,21521.4
cde-1g25,die_area_um2,25499.9
cde-1g25,excepted_endpoints,283
cde-1g25,exceptions,15
cde-1g25,hold_slack_ns,0.007557
cde-1g25,max_delays_ns,4.8
cde-1g25,period_ns,0.8
cde-1g25,power_mw,50.226
cde-1g25,setup_slack_ns,0.026899
cde-1g25,sweep_lane_cycles,32768
cde-1g25,synth_cells,42965
cde-1g25,timed_endpoints,33136
cde-1g25,wire_length_um,287480
cde-eco,bench_idle_from_ns,415
cde-eco,bench_idle_to_ns,3237
cde-eco,bench_lanes,32
cde-eco,bench_load_from_ns,7437
cde-eco,bench_load_to_ns,21890
cde-eco,bench_sweep_cycles,1024
cde-eco,cell_area_um2,6699.68
cde-eco,core_area_um2,21521.4
cde-eco,die_area_um2,25499.9
cde-eco,excepted_endpoints,283
cde-eco,exceptions,15
cde-eco,hold_slack_ns,0.009096
cde-eco,max_delays_ns,4.941
cde-eco,period_ns,0.941
cde-eco,power_mw,47.373
cde-eco,setup_slack_ns,0.028155
cde-eco,sweep_lane_cycles,32768
cde-eco,synth_cells,40859
cde-eco,timed_endpoints,32980
cde-eco,wire_length_um,267113
cde-l64,bench_idle_from_ns,415
cde-l64,bench_idle_to_ns,3237
cde-l64,bench_lanes,64
cde-l64,bench_load_from_ns,7437
cde-l64,bench_load_to_ns,14663
cde-l64,bench_sweep_cycles,512
cde-l64,cell_area_um2,8096.1
cde-l64,core_area_um2,26082.2
cde-l64,die_area_um2,28413.2
cde-l64,excepted_endpoints,283
cde-l64,exceptions,15
cde-l64,hold_slack_ns,0.008665
cde-l64,max_delays_ns,4.941
cde-l64,period_ns,0.941
cde-l64,power_mw,49.9412
cde-l64,setup_slack_ns,0.033818
cde-l64,sweep_lane_cycles,32768
cde-l64,synth_cells,50118
cde-l64,timed_endpoints,37864
cde-l64,wire_length_um,327801
cde-r12,bench_idle_from_ns,415
cde-r12,bench_idle_to_ns,3237
cde-r12,bench_lanes,32
cde-r12,bench_load_from_ns,7437
cde-r12,bench_load_to_ns,21890
cde-r12,bench_sweep_cycles,1024
cde-r12,cell_area_um2,6627.15
cde-r12,core_area_um2,21521.4
cde-r12,die_area_um2,25499.9
cde-r12,excepted_endpoints,283
cde-r12,exceptions,15
cde-r12,hold_slack_ns,0.00835
cde-r12,max_delays_ns,4.941
cde-r12,period_ns,0.941
cde-r12,power_mw,48.011
cde-r12,setup_slack_ns,0.034523
cde-r12,sweep_lane_cycles,32768
cde-r12,synth_cells,40859
cde-r12,timed_endpoints,32980
cde-r12,wire_length_um,276499
cde-r13,bench_idle_from_ns,415
cde-r13,bench_idle_to_ns,3237
cde-r13,bench_lanes,32
cde-r13,bench_load_from_ns,7437
cde-r13,bench_load_to_ns,21890
cde-r13,bench_sweep_cycles,1024
cde-r13,cell_area_um2,6608.79
cde-r13,core_area_um2,21521.4
cde-r13,die_area_um2,25499.9
cde-r13,excepted_endpoints,283
cde-r13,exceptions,15
cde-r13,hold_slack_ns,0.009435
cde-r13,max_delays_ns,4.941
cde-r13,period_ns,0.941
cde-r13,power_mw,47.3298
cde-r13,setup_slack_ns,0.028387
cde-r13,sweep_lane_cycles,32768
cde-r13,synth_cells,40859
cde-r13,timed_endpoints,32980
cde-r13,wire_length_um,275037
cde-r14,bench_idle_from_ns,415
cde-r14,bench_idle_to_ns,3237
cde-r14,bench_lanes,32
cde-r14,bench_load_from_ns,7437
cde-r14,bench_load_to_ns,21890
cde-r14,bench_sweep_cycles,1024
cde-r14,cell_area_um2,6609.55
cde-r14,core_area_um2,21521.4
cde-r14,die_area_um2,25499.9
cde-r14,excepted_endpoints,283
cde-r14,exceptions,15
cde-r14,hold_slack_ns,0.009436
cde-r14,max_delays_ns,4.941
cde-r14,period_ns,0.941
cde-r14,power_mw,47.3306
cde-r14,setup_slack_ns,0.028387
cde-r14,sweep_lane_cycles,32768
cde-r14,synth_cells,40723
cde-r14,timed_endpoints,32980
cde-r14,wire_length_um,275243
cde-r15,bench_idle_from_ns,415
cde-r15,bench_idle_to_ns,3237
cde-r15,bench_lanes,32
cde-r15,bench_load_from_ns,7437
cde-r15,bench_load_to_ns,21890
cde-r15,bench_sweep_cycles,1024
cde-r15,cell_area_um2,6640.59
cde-r15,core_area_um2,21521.4
cde-r15,die_area_um2,25499.9
cde-r15,excepted_endpoints,283
cde-r15,exceptions,15
cde-r15,hold_slack_ns,0.009296
cde-r15,max_delays_ns,4.941
cde-r15,period_ns,0.941
cde-r15,power_mw,43.4491
cde-r15,setup_slack_ns,0.028405
cde-r15,sweep_lane_cycles,32768
cde-r15,synth_cells,40749
cde-r15,timed_endpoints,33136
cde-r15,wire_length_um,278429
