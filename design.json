{
  "top": "slc_slice",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/chi_link.sv",
    "rtl/axi_master.sv",
    "rtl/line_buffers.sv",
    "rtl/reg_port.sv",
    "rtl/tracker.sv",
    "rtl/req_pipe.sv",
    "rtl/snoop_filter.sv",
    "rtl/data_banks.sv",
    "rtl/slc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "slc_tb",
    "files": [
      "model/slc_ref_pkg.sv",
      "tb/slc_tb_pkg.sv",
      "tb/chi_mesh.sv",
      "tb/axi_memory.sv",
      "tb/reg_driver.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=races",
      "+test=credits",
      "+test=masks",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=registers",
      "+test=review +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
