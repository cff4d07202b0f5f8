{
  "top": "sgx_tile",
  "files": [
    "build/eco/src/rtl/sgx_icg.sv",
    "build/eco/src/rtl/sgx_sync.sv",
    "build/eco/src/rtl/sgx_rst_sync.sv",
    "build/eco/src/rtl/sgx_merge_node.sv",
    "build/eco/src/rtl/sgx_merge_tree.sv",
    "build/eco/src/rtl/sgx_beat_fifo.sv",
    "build/eco/src/rtl/sgx_tile_regs.sv",
    "build/eco/src/rtl/sgx_route.sv",
    "build/eco/src/rtl/sgx_grant.sv",
    "build/eco/src/rtl/sgx_benes.sv",
    "build/eco/src/rtl/sgx_port_out.sv",
    "build/eco/src/rtl/sgx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgx_tb",
    "files": [
      "build/eco/src/rtl/sgx_reset_pipe.sv",
      "build/eco/src/rtl/sgx_stream_in.sv",
      "build/eco/src/rtl/sgx_bcast.sv",
      "build/eco/src/rtl/sgx_act_pipe.sv",
      "build/eco/src/rtl/sgx_regport_front.sv",
      "build/eco/src/rtl/sgx_regport_core.sv",
      "build/eco/src/rtl/sgx_regport.sv",
      "build/eco/src/rtl/sgx_top.sv",
      "build/eco/src/tb/sgx_model_pkg.sv",
      "build/eco/src/tb/sgx_bench_pkg.sv",
      "build/eco/src/tb/sgx_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb/sgx_clear_review.svh"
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
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/sgx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgx_tile_func.sdc"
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
