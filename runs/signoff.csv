name,figure,value
rls_initiator,bench_cycles,6638
rls_initiator,bench_rate_ordered_read_gbps,94.12
rls_initiator,bench_rate_ordered_rx_credit_waits,0
rls_initiator,bench_rate_read_gbps,94.07
rls_initiator,bench_rate_rx_credit_waits,0
rls_initiator,bench_read_gbps,94.12
rls_initiator,bench_request_latency_cycles,8
rls_initiator,bench_response_latency_cycles,10
rls_initiator,bench_rready_read_gbps,94.12
rls_initiator,bench_rx_credit_turnaround_cycles,2
rls_initiator,bench_same_id_read_gbps,94.12
rls_initiator,bench_write_gbps,94.12
rls_initiator,cell_area_um2,27098.7
rls_initiator,core_area_um2,67719.5
rls_initiator,die_area_um2,70018.2
rls_initiator,excepted_endpoints,72
rls_initiator,exceptions,7
rls_initiator,hold_slack_ns,0.006101
rls_initiator,max_delays_ns,0.68
rls_initiator,period_ns,0.68
rls_initiator,power_mw,196.235
rls_initiator,setup_slack_ns,0.007977
rls_initiator,synth_cells,134365
rls_initiator,timed_endpoints,171792
rls_initiator,wire_length_um,1.93304e+06
rls_initiator_timeout,bench_cycles,6638
rls_initiator_timeout,bench_rate_ordered_read_gbps,94.12
rls_initiator_timeout,bench_rate_ordered_rx_credit_waits,0
rls_initiator_timeout,bench_rate_read_gbps,94.07
rls_initiator_timeout,bench_rate_rx_credit_waits,0
rls_initiator_timeout,bench_read_gbps,94.12
rls_initiator_timeout,bench_request_latency_cycles,8
rls_initiator_timeout,bench_response_latency_cycles,10
rls_initiator_timeout,bench_rready_read_gbps,94.12
rls_initiator_timeout,bench_rx_credit_turnaround_cycles,2
rls_initiator_timeout,bench_same_id_read_gbps,94.12
rls_initiator_timeout,bench_write_gbps,94.12
rls_initiator_timeout,cell_area_um2,28799.4
rls_initiator_timeout,core_area_um2,67719.5
rls_initiator_timeout,die_area_um2,70018.2
rls_initiator_timeout,excepted_endpoints,72
rls_initiator_timeout,exceptions,7
rls_initiator_timeout,hold_slack_ns,0.007716
rls_initiator_timeout,max_delays_ns,0.68
rls_initiator_timeout,period_ns,0.68
rls_initiator_timeout,power_mw,209.804
rls_initiator_timeout,setup_slack_ns,0.007638
rls_initiator_timeout,synth_cells,144714
rls_initiator_timeout,timed_endpoints,178692
rls_initiator_timeout,wire_length_um,2.47441e+06
