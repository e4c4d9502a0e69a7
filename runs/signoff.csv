name,figure,value
rdma_retire,bench_dma_issue_cycles,8
rdma_retire,bench_peak_retire_per_kcycle,1000
rdma_retire,bench_random_retire_per_kcycle,841
rdma_retire,bench_retire_per_kcycle,877
rdma_retire,cell_area_um2,23893.9
rdma_retire,core_area_um2,56326.1
rdma_retire,die_area_um2,58519.1
rdma_retire,excepted_endpoints,204
rdma_retire,exceptions,13
rdma_retire,hold_slack_ns,0.011809
rdma_retire,max_delays_ns,1.1
rdma_retire,period_ns,1.1428
rdma_retire,power_mw,103.126
rdma_retire,setup_slack_ns,0.091097
rdma_retire,synth_cells,123259
rdma_retire,timed_endpoints,144811
rdma_retire,wire_length_um,1.52498e+06
