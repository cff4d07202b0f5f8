{
  "top": "sgx_top",
  "files": [
    "rtl/sgx_icg.sv",
    "rtl/sgx_sync.sv",
    "rtl/sgx_rst_sync.sv",
    "rtl/sgx_merge_node.sv",
    "rtl/sgx_merge_tree.sv",
    "rtl/sgx_beat_fifo.sv",
    "rtl/sgx_tile_regs.sv",
    "rtl/sgx_route.sv",
    "rtl/sgx_grant.sv",
    "rtl/sgx_benes.sv",
    "rtl/sgx_port_out.sv",
    "rtl/sgx_tile.sv",
    "rtl/sgx_reset_pipe.sv",
    "rtl/sgx_stream_in.sv",
    "rtl/sgx_bcast.sv",
    "rtl/sgx_act_pipe.sv",
    "rtl/sgx_regport_front.sv",
    "rtl/sgx_regport_core.sv",
    "rtl/sgx_regport.sv",
    "rtl/sgx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgx_tb",
    "files": [
      "tb/sgx_model_pkg.sv",
      "tb/sgx_bench_pkg.sv",
      "tb/sgx_tb.sv"
    ],
    "inc": [
      "tb/sgx_clear_review.svh"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=gather_stall +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=handshake_reset",
      "+test=registers",
      "+test=edges",
      "+test=equal",
      "+test=whole_pass",
      "+test=pressure +seed=3",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sgx_model_pkg.sv",
  "macros": [
    "sgx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
