{
  "top": "dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_sram_256x128.sv",
    "rtl/dcc_async_fifo.sv",
    "rtl/dcc_lane_dq.sv",
    "rtl/dcc_lane_ca.sv",
    "rtl/dcc_power.sv",
    "rtl/dcc_apb.sv",
    "rtl/dcc_regs.sv",
    "rtl/dcc_cmd_decoder.sv",
    "rtl/dcc_pending_table.sv",
    "rtl/dcc_burst_assembler.sv",
    "rtl/dcc_link_ecc.sv",
    "rtl/dcc_shadow.sv",
    "rtl/dcc_record.sv",
    "rtl/dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "dq0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dq1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ca_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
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
      "port": "dq0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dq1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ca_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcc_tb",
    "files": [
      "tb/dcc_model.sv",
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=apb_resets",
      "+test=ecc",
      "+test=shadow",
      "+test=missing",
      "+test=random",
      "+test=faulty_stream",
      "+test=backpressure",
      "+test=powerdown",
      "+test=modes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcc_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
