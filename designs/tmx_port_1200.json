{
  "top": "tmx_port",
  "files": [
    "rtl/tmx_pkg.sv",
    "rtl/tmx_clock_gate.sv",
    "rtl/tmx_clock_mux.sv",
    "rtl/tmx_sync.sv",
    "rtl/tmx_reset_sync.sv",
    "rtl/tmx_deskew.sv",
    "rtl/tmx_elastic.sv",
    "rtl/tmx_checker.sv",
    "rtl/tmx_scatter.sv",
    "rtl/tmx_gather.sv",
    "rtl/tmx_framer.sv",
    "rtl/tmx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.832,
      "target_ns": 0.832
    },
    {
      "port": "rx_clk",
      "period_ns": 0.832,
      "target_ns": 0.832
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmx_tb",
    "files": [
      "rtl/tmx_sram_256x128.sv",
      "rtl/tmx_sequencer.sv",
      "rtl/tmx_freeze.sv",
      "rtl/tmx_ahb.sv",
      "rtl/tmx_regs.sv",
      "rtl/tmx_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/tmx_tb_pkg.sv",
      "tb/tmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors_one",
      "+test=errors_all",
      "+test=idle_error",
      "+test=long_freeze",
      "+test=partner_lag",
      "+test=long_link",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=sched_access",
      "+test=hold_echo"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/tmx_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmx_port/config.mk",
    "sdc": [
      "constraints/tmx_port_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
