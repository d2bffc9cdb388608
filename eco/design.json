{
  "top": "pcs_tx",
  "files": [
    "build/eco/source/rtl/pcs_ahb_slave.sv",
    "build/eco/source/rtl/pcs_bip8.sv",
    "build/eco/source/rtl/pcs_buffer_ram.sv",
    "build/eco/source/rtl/pcs_calendar.sv",
    "build/eco/source/rtl/pcs_clock_gate.sv",
    "build/eco/source/rtl/pcs_clock_switch.sv",
    "build/eco/source/rtl/pcs_clock_switch_gate.sv",
    "build/eco/source/rtl/pcs_clock_test_mux.sv",
    "build/eco/source/rtl/pcs_config_active.sv",
    "build/eco/source/rtl/pcs_context.sv",
    "build/eco/source/rtl/pcs_context_ram.sv",
    "build/eco/source/rtl/pcs_core.sv",
    "build/eco/source/rtl/pcs_encode_stage.sv",
    "build/eco/source/rtl/pcs_encoder.sv",
    "build/eco/source/rtl/pcs_lane_stage.sv",
    "build/eco/source/rtl/pcs_mac_in.sv",
    "build/eco/source/rtl/pcs_marker.sv",
    "build/eco/source/rtl/pcs_mode_ctrl.sv",
    "build/eco/source/rtl/pcs_out_fifo.sv",
    "build/eco/source/rtl/pcs_read_control.sv",
    "build/eco/source/rtl/pcs_reset_ctrl.sv",
    "build/eco/source/rtl/pcs_reset_sync.sv",
    "build/eco/source/rtl/pcs_scramble_stage.sv",
    "build/eco/source/rtl/pcs_scrambler.sv",
    "build/eco/source/rtl/pcs_scrambler_data.sv",
    "build/eco/source/rtl/pcs_scrambler_state.sv",
    "build/eco/source/rtl/pcs_status.sv",
    "build/eco/source/rtl/pcs_sync.sv",
    "build/eco/source/rtl/pcs_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pma",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pma_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_tx_tb",
    "files": [
      "build/eco/source/model/pcs_codec_pkg.sv",
      "build/eco/source/model/pcs_model_pkg.sv",
      "build/eco/source/tb/pcs_tx_tb_pkg.sv",
      "build/eco/source/tb/pcs_tx_tb.sv"
    ],
    "inc": [
      "build/eco/source/model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line",
      "+test=modeswitch",
      "+test=reset_sys",
      "+test=reset_pma",
      "+test=reset_ahb",
      "+test=markers",
      "+test=back_to_back",
      "+test=errors",
      "+test=registers",
      "+test=breakout16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcs_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/pcs_tx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.3, Clause 49 and Clause 82"
    ]
  }
}
