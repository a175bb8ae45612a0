{
  "top": "celestine_tre",
  "files": [
    "rtl/tre_sram_256x64.sv",
    "rtl/tre_sram_256x128.sv",
    "rtl/tre_fifo_ram_64x64.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_clock_mux.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_desc_intake.sv",
    "rtl/tre_desc_store.sv",
    "rtl/tre_scheduler.sv",
    "rtl/tre_gap_control.sv",
    "rtl/tre_frame_buffer.sv",
    "rtl/tre_aligner.sv",
    "rtl/tre_line_fifo.sv",
    "rtl/tre_regs.sv",
    "rtl/tre_cfg_port.sv",
    "rtl/celestine_tre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "celestine_tre_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/tre_tb_pkg.sv",
      "tb/tre_desc_source.sv",
      "tb/tre_fetch_model.sv",
      "tb/tre_reg_host.sv",
      "tb/tre_line_monitor.sv",
      "tb/tre_output_edges.sv",
      "tb/celestine_tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=one_stream",
      "+test=long_gap",
      "+test=bank_stress",
      "+test=late_frame",
      "+test=fetch_toggle",
      "+test=core_reset",
      "+test=tx_reset",
      "+test=cfg_reset",
      "+test=record_depth",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
