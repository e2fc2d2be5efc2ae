{
  "top": "tmx_top",
  "files": [
    "rtl/tmx_pkg.sv",
    "rtl/tmx_sram_256x128.sv",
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
    "rtl/tmx_port.sv",
    "rtl/tmx_sequencer.sv",
    "rtl/tmx_freeze.sv",
    "rtl/tmx_ahb.sv",
    "rtl/tmx_regs.sv",
    "rtl/tmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmx_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmx_model.py",
  "macros": [
    "fakeram_256x128",
    "tmx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmx_top/config.mk",
    "sdc": [
      "constraints/tmx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_net_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
