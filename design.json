{
  "top": "dru",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_apb_regs.sv",
    "rtl/dru_core_ctrl.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_dispatch.sv",
    "rtl/dru_engine.sv",
    "rtl/dru_engine_copy.sv",
    "rtl/dru_engine_lines.sv",
    "rtl/dru_engine_parser.sv",
    "rtl/dru_late_select.sv",
    "rtl/dru_fetch.sv",
    "rtl/dru_fetch_lane.sv",
    "rtl/dru_host_if.sv",
    "rtl/dru_meta_cache.sv",
    "rtl/dru_meta_mshr.sv",
    "rtl/dru_meta_parked.sv",
    "rtl/dru_regfile_64x64.sv",
    "rtl/dru_req_fifo.sv",
    "rtl/dru_reset_mux.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_rsp_fifo.sv",
    "rtl/dru_rsp_mux.sv",
    "rtl/dru_sram_256x128.sv",
    "rtl/dru_sram_256x256.sv",
    "rtl/dru_sync.sv",
    "rtl/dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cxl",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cxl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/dru_tb_pkg.sv",
      "tb/dru_tb_host.sv",
      "tb/dru_tb_memory.sv",
      "tb/dru_tb_apb.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=sweep",
      "+test=random",
      "+test=malformed",
      "+test=inval",
      "+test=collide",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_cxl",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
