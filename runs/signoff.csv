name,figure,value
pps_ctx,bench_busy_end_ns,13153.2
pps_ctx,bench_busy_start_ns,5515.47
pps_ctx,bench_bytes_per_cycle,16
pps_ctx,bench_cycles,18668
pps_ctx,bench_dense_events_per_cycle,0.4
pps_ctx,bench_event_burst_bytes_per_cycle,16
pps_ctx,bench_event_burst_flows_bytes_per_cycle,10.143
pps_ctx,bench_five_flow_bytes_per_cycle,10.153
pps_ctx,bench_idle_end_ns,16578.2
pps_ctx,bench_idle_start_ns,14802.2
pps_ctx,bench_long_packet_bytes_per_cycle,7.42
pps_ctx,bench_shared_burst_bytes_per_cycle,16
pps_ctx,bench_swap_baseline_cycles,62
pps_ctx,bench_swap_cycles,62
pps_ctx,bench_workload_burst_bytes_per_cycle,16
pps_ctx,bench_workload_bytes_per_event,25.045
pps_ctx,cell_area_um2,4071.2
pps_ctx,core_area_um2,32489.4
pps_ctx,die_area_um2,33602.9
pps_ctx,excepted_endpoints,0
pps_ctx,exceptions,4
pps_ctx,hold_slack_ns,0.004987
pps_ctx,period_ns,0.8888
pps_ctx,power_mw,36.1831
pps_ctx,setup_slack_ns,0.006099
pps_ctx,synth_cells,16693
pps_ctx,timed_endpoints,27908
pps_ctx,wire_length_um,475943
pps_ctx-classrun,bench_busy_end_ns,17023.1
pps_ctx-classrun,bench_busy_start_ns,7936.16
pps_ctx-classrun,bench_bytes_per_cycle,16
pps_ctx-classrun,bench_cycles,23218
pps_ctx-classrun,bench_dense_events_per_cycle,0.39
pps_ctx-classrun,bench_event_burst_bytes_per_cycle,16
pps_ctx-classrun,bench_event_burst_flows_bytes_per_cycle,10.143
pps_ctx-classrun,bench_five_flow_bytes_per_cycle,10.153
pps_ctx-classrun,bench_idle_end_ns,20618.6
pps_ctx-classrun,bench_idle_start_ns,18842.6
pps_ctx-classrun,bench_long_packet_bytes_per_cycle,7.42
pps_ctx-classrun,bench_shared_burst_bytes_per_cycle,16
pps_ctx-classrun,bench_swap_baseline_cycles,63
pps_ctx-classrun,bench_swap_cycles,63
pps_ctx-classrun,bench_workload_burst_bytes_per_cycle,16
pps_ctx-classrun,bench_workload_bytes_per_event,25.206
pps_ctx-classrun,cell_area_um2,4071.2
pps_ctx-classrun,core_area_um2,32489.4
pps_ctx-classrun,die_area_um2,33602.9
pps_ctx-classrun,excepted_endpoints,0
pps_ctx-classrun,exceptions,4
pps_ctx-classrun,hold_slack_ns,0.004987
pps_ctx-classrun,period_ns,0.8888
pps_ctx-classrun,power_mw,36.5355
pps_ctx-classrun,setup_slack_ns,0.006099
pps_ctx-classrun,synth_cells,16693
pps_ctx-classrun,timed_endpoints,27908
pps_ctx-classrun,wire_length_um,475943
pps_lane-base,bench_busy_end_ns,13153.2
pps_lane-base,bench_busy_start_ns,5515.47
pps_lane-base,bench_bytes_per_cycle,16
pps_lane-base,bench_cycles,18668
pps_lane-base,bench_dense_events_per_cycle,0.4
pps_lane-base,bench_event_burst_bytes_per_cycle,16
pps_lane-base,bench_event_burst_flows_bytes_per_cycle,10.143
pps_lane-base,bench_five_flow_bytes_per_cycle,10.153
pps_lane-base,bench_idle_end_ns,16578.2
pps_lane-base,bench_idle_start_ns,14802.2
pps_lane-base,bench_long_packet_bytes_per_cycle,7.42
pps_lane-base,bench_shared_burst_bytes_per_cycle,16
pps_lane-base,bench_swap_baseline_cycles,62
pps_lane-base,bench_swap_cycles,62
pps_lane-base,bench_workload_burst_bytes_per_cycle,16
pps_lane-base,bench_workload_bytes_per_event,25.045
pps_lane-base,cell_area_um2,4631.48
pps_lane-base,core_area_um2,12363.4
pps_lane-base,die_area_um2,13068.6
pps_lane-base,excepted_endpoints,0
pps_lane-base,exceptions,4
pps_lane-base,hold_slack_ns,0.004418
pps_lane-base,period_ns,0.8888
pps_lane-base,power_mw,33.4248
pps_lane-base,setup_slack_ns,0.053168
pps_lane-base,synth_cells,23803
pps_lane-base,timed_endpoints,26886
pps_lane-base,wire_length_um,212642
pps_lane-classrun,bench_busy_end_ns,17023.1
pps_lane-classrun,bench_busy_start_ns,7936.16
pps_lane-classrun,bench_bytes_per_cycle,16
pps_lane-classrun,bench_cycles,23218
pps_lane-classrun,bench_dense_events_per_cycle,0.39
pps_lane-classrun,bench_event_burst_bytes_per_cycle,16
pps_lane-classrun,bench_event_burst_flows_bytes_per_cycle,10.143
pps_lane-classrun,bench_five_flow_bytes_per_cycle,10.153
pps_lane-classrun,bench_idle_end_ns,20618.6
pps_lane-classrun,bench_idle_start_ns,18842.6
pps_lane-classrun,bench_long_packet_bytes_per_cycle,7.42
pps_lane-classrun,bench_shared_burst_bytes_per_cycle,16
pps_lane-classrun,bench_swap_baseline_cycles,63
pps_lane-classrun,bench_swap_cycles,63
pps_lane-classrun,bench_workload_burst_bytes_per_cycle,16
pps_lane-classrun,bench_workload_bytes_per_event,25.206
pps_lane-classrun,cell_area_um2,5479.15
pps_lane-classrun,core_area_um2,12363.4
pps_lane-classrun,die_area_um2,13068.6
pps_lane-classrun,excepted_endpoints,0
pps_lane-classrun,exceptions,4
pps_lane-classrun,hold_slack_ns,0.008277
pps_lane-classrun,period_ns,0.8888
pps_lane-classrun,power_mw,33.0006
pps_lane-classrun,setup_slack_ns,0.040331
pps_lane-classrun,synth_cells,29310
pps_lane-classrun,timed_endpoints,29616
pps_lane-classrun,wire_length_um,260493
pps_slice-base,bench_busy_end_ns,13153.2
pps_slice-base,bench_busy_start_ns,5515.47
pps_slice-base,bench_bytes_per_cycle,16
pps_slice-base,bench_cycles,18668
pps_slice-base,bench_dense_events_per_cycle,0.4
pps_slice-base,bench_event_burst_bytes_per_cycle,16
pps_slice-base,bench_event_burst_flows_bytes_per_cycle,10.143
pps_slice-base,bench_five_flow_bytes_per_cycle,10.153
pps_slice-base,bench_idle_end_ns,16578.2
pps_slice-base,bench_idle_start_ns,14802.2
pps_slice-base,bench_long_packet_bytes_per_cycle,7.42
pps_slice-base,bench_shared_burst_bytes_per_cycle,16
pps_slice-base,bench_swap_baseline_cycles,62
pps_slice-base,bench_swap_cycles,62
pps_slice-base,bench_workload_burst_bytes_per_cycle,16
pps_slice-base,bench_workload_bytes_per_event,25.045
pps_slice-base,cell_area_um2,3203.09
pps_slice-base,core_area_um2,104453
pps_slice-base,die_area_um2,105860
pps_slice-base,excepted_endpoints,700
pps_slice-base,exceptions,10
pps_slice-base,hold_slack_ns,0.008325
pps_slice-base,max_delays_ns,10.8888
pps_slice-base,period_ns,0.8888
pps_slice-base,power_mw,181.173
pps_slice-base,setup_slack_ns,0.034978
pps_slice-base,synth_cells,13048
pps_slice-base,timed_endpoints,20398
pps_slice-base,wire_length_um,333457
pps_slice-classrun,bench_busy_end_ns,17023.1
pps_slice-classrun,bench_busy_start_ns,7936.16
pps_slice-classrun,bench_bytes_per_cycle,16
pps_slice-classrun,bench_cycles,23218
pps_slice-classrun,bench_dense_events_per_cycle,0.39
pps_slice-classrun,bench_event_burst_bytes_per_cycle,16
pps_slice-classrun,bench_event_burst_flows_bytes_per_cycle,10.143
pps_slice-classrun,bench_five_flow_bytes_per_cycle,10.153
pps_slice-classrun,bench_idle_end_ns,20618.6
pps_slice-classrun,bench_idle_start_ns,18842.6
pps_slice-classrun,bench_long_packet_bytes_per_cycle,7.42
pps_slice-classrun,bench_shared_burst_bytes_per_cycle,16
pps_slice-classrun,bench_swap_baseline_cycles,63
pps_slice-classrun,bench_swap_cycles,63
pps_slice-classrun,bench_workload_burst_bytes_per_cycle,16
pps_slice-classrun,bench_workload_bytes_per_event,25.206
pps_slice-classrun,cell_area_um2,3249.55
pps_slice-classrun,core_area_um2,104453
pps_slice-classrun,die_area_um2,105860
pps_slice-classrun,excepted_endpoints,700
pps_slice-classrun,exceptions,10
pps_slice-classrun,hold_slack_ns,0.009889
pps_slice-classrun,max_delays_ns,10.8888
pps_slice-classrun,period_ns,0.8888
pps_slice-classrun,power_mw,179.886
pps_slice-classrun,setup_slack_ns,0.02969
pps_slice-classrun,synth_cells,13153
pps_slice-classrun,timed_endpoints,20622
pps_slice-classrun,wire_length_um,330908
