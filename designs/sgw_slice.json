{
  "top": "sgw_slice",
  "files": [
    "rtl/sgw_pkg.sv",
    "rtl/sgw_clock_gate.sv",
    "rtl/sgw_skid.sv",
    "rtl/sgw_bank_ram.sv",
    "rtl/sgw_halo_ram.sv",
    "rtl/sgw_table_ram.sv",
    "rtl/sgw_bank_arb.sv",
    "rtl/sgw_halo.sv",
    "rtl/sgw_window.sv",
    "rtl/sgw_table.sv",
    "rtl/sgw_face_server_queue.sv",
    "rtl/sgw_face_server.sv",
    "rtl/sgw_requester.sv",
    "rtl/sgw_fill.sv",
    "rtl/sgw_slice.sv"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/spec.rst",
  "model": "model/sgw_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_target",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "bench": {
    "top": "sgw_tb",
    "files": [
      "rtl/sgw_reset_sync.sv",
      "rtl/sgw_clk_div.sv",
      "rtl/sgw_top_skid.sv",
      "rtl/sgw_top_arbiter.sv",
      "rtl/sgw_dispatch.sv",
      "rtl/sgw_fill_dist.sv",
      "rtl/sgw_req_xbar.sv",
      "rtl/sgw_rsp_xbar.sv",
      "rtl/sgw_event_counters.sv",
      "rtl/sgw_regs.sv",
      "rtl/sgw_axil.sv",
      "rtl/sgw_top.sv",
      "tb/sgw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=misses",
      "+test=fill_cases",
      "+test=compact",
      "+test=events",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=reset_random +seed=3",
      "+test=vectors +case=compact96"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/slice/setup.tcl",
    "sdc": [
      "flow/slice/func.sdc",
      "flow/slice/shift.sdc"
    ]
  }
}