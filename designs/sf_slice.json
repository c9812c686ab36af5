{
  "top": "sf_slice",
  "files": [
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
    "rtl/slice/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=tracker",
      "+test=drain",
      "+test=replace",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_pointer_array.u_ptr1.u_sram.g_256x128.u_macro +fault_kind=8 +fault_addr=100 +fault_bit=77 +fault_hold=1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/config.mk",
    "sdc": [
      "constraints/sf_slice.func.sdc"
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
