{
  "top": "chert_dll",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sync_rst.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux_scan.sv",
    "rtl/clk_pclk_mux.sv",
    "rtl/clk_cfg_gate.sv",
    "rtl/ram_256x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/lcrc.sv",
    "rtl/dllp_crc16.sv",
    "rtl/pipe_rx.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_parse.sv",
    "rtl/rx_check.sv",
    "rtl/dllp.sv",
    "rtl/tx_gen.sv",
    "rtl/replay_start_table.sv",
    "rtl/replay.sv",
    "rtl/tx_mux.sv",
    "rtl/tx_fifo.sv",
    "rtl/pipe_tx.sv",
    "rtl/regs.sv",
    "rtl/chert_dll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk_g5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk_g4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "pipe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chert_dll_tb",
    "files": [
      "tb/chert_ref_pkg.sv",
      "tb/chert_bench_pkg.sv",
      "tb/chert_link_partner.sv",
      "tb/chert_crossbar.sv",
      "tb/chert_axi_master.sv",
      "tb/chert_dll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_change",
      "+test=errors",
      "+test=replay",
      "+test=cut_through",
      "+test=os_slots",
      "+test=nullify",
      "+test=idle_latency",
      "+test=reset_core",
      "+test=reset_pipe",
      "+test=reset_all",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/chert_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gen5.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
