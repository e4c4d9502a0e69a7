name,figure,value
rdma_retire,bench_dma_issue_cycles,8
rdma_retire,bench_peak_retire_per_kcycle,1000
rdma_retire,bench_retire_per_kcycle,830
rdma_retire,cell_area_um2,22161.1
rdma_retire,core_area_um2,56326.1
rdma_retire,die_area_um2,58519.1
rdma_retire,hold_slack_ns,0.009069
rdma_retire,period_ns,1.1428
rdma_retire,power_mw,99.7964
rdma_retire,setup_slack_ns,0.038726
rdma_retire,synth_cells,118065
rdma_retire,wire_length_um,1.44419e+06
