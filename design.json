{
  "top": "rdma_retire",
  "files": [
    "rtl/rdma_retire_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/time_base.sv",
    "rtl/ecc_log.sv",
    "rtl/config_regs.sv",
    "rtl/ack_coalescer.sv",
    "rtl/dma_command.sv",
    "rtl/request_intake.sv",
    "rtl/completion_intake.sv",
    "rtl/rob_status.sv",
    "rtl/rob_banks.sv",
    "rtl/ordering_engine.sv",
    "rtl/qp_context.sv",
    "rtl/atomic_buffer.sv",
    "rtl/rdma_retire.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "tsclk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rdma_retire_tb",
    "files": [
      "tb/retire_tb_pkg.sv",
      "tb/retire_model.sv",
      "tb/rdma_retire_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_even",
      "+test=peak +then=pick_order,held_evict",
      "+test=dma_latency +then=buffer_slots,fence_latency",
      "+test=ordering +then=walk_append,append_race",
      "+test=qp_setup +then=tail_table,held_setup",
      "+test=ecc +then=held_fatal",
      "+test=protocol +then=coalesce_table,held_context,psn_boundary",
      "+test=backpressure +then=link_neighbour",
      "+test=reset_clk +then=time_steps,time_jump",
      "+test=reset_ts +then=pick_neighbour,time_wrap",
      "+test=drain +then=ecc_banks,held_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retire_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
