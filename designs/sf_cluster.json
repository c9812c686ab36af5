{
  "top": "sf_cluster",
  "files": [
    "rtl/common/sf_pkg.sv",
    "rtl/top/sf_table_pkg.sv",
    "rtl/slice/sf_slice_pkg.sv",
    "rtl/common/sf_clock_gate.sv",
    "rtl/common/sf_sram.sv",
    "rtl/common/sf_bist_collar.sv",
    "rtl/slice/sf_slice_input_queue.sv",
    "rtl/slice/sf_slice_hold_queue.sv",
    "rtl/slice/sf_slice_tracker.sv",
    "rtl/slice/sf_slice_victim.sv",
    "rtl/slice/sf_slice_pipeline.sv",
    "rtl/slice/sf_slice_tag_array.sv",
    "rtl/slice/sf_slice_pointer_array.sv",
    "rtl/slice/sf_slice_row_merge.sv",
    "rtl/slice/sf_slice_sweep.sv",
    "rtl/slice/sf_slice_output.sv",
    "rtl/slice/sf_slice.sv",
    "rtl/common/sf_sync2.sv",
    "rtl/common/sf_reset_sync.sv",
    "rtl/top/sf_hash.sv",
    "rtl/top/sf_req_port.sv",
    "rtl/top/sf_out_register.sv",
    "rtl/top/sf_xbar_queue.sv",
    "rtl/top/sf_xbar.sv",
    "rtl/top/sf_update_free.sv",
    "rtl/top/sf_update.sv",
    "rtl/top/sf_table_way.sv",
    "rtl/top/sf_table_init.sv",
    "rtl/top/sf_table_answer.sv",
    "rtl/top/sf_table_assemble.sv",
    "rtl/top/sf_table.sv",
    "rtl/top/sf_tap.sv",
    "rtl/top/sf_tap_bridge.sv",
    "rtl/top/sf_bist_ctrl.sv",
    "rtl/top/sf_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "model/sf_model_pkg.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=set_conflict",
      "+test=patterns",
      "+test=one_slice",
      "+test=table",
      "+test=config",
      "+test=core_reset",
      "+test=tap",
      "+test=crossing",
      "+test=count_forward",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_slice3.u_tag_array.u_tag3.u_sram.g_256x128.u_macro +fault_kind=8 +fault_addr=100 +fault_bit=126 +fault_hold=1000 +fault_number=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_cluster/config.mk",
    "sdc": [
      "constraints/sf_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Technology and Layout-Related Testing of Semiconductor RAMs"
    ]
  }
}
