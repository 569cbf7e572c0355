{
  "top": "bbrx",
  "files": [
    "rtl/bbrx_pkg.sv",
    "rtl/bbrx_clock_gate.sv",
    "rtl/bbrx_sync.sv",
    "rtl/bbrx_reset_sync.sv",
    "rtl/bbrx_sram_single.sv",
    "rtl/bbrx_sram_dual.sv",
    "rtl/bbrx_front_end.sv",
    "rtl/bbrx_stream_fifo.sv",
    "rtl/bbrx_search_sequencer.sv",
    "rtl/bbrx_search.sv",
    "rtl/bbrx_search_capture.sv",
    "rtl/bbrx_correlator_array.sv",
    "rtl/bbrx_correlator.sv",
    "rtl/bbrx_energy_lane.sv",
    "rtl/bbrx_peak_picker.sv",
    "rtl/bbrx_tracking_derotator.sv",
    "rtl/bbrx_tracking_despreader.sv",
    "rtl/bbrx_tracking_arctangent.sv",
    "rtl/bbrx_tracking_phase_loop.sv",
    "rtl/bbrx_tracking_dll.sv",
    "rtl/bbrx_tracking.sv",
    "rtl/bbrx_deframer.sv",
    "rtl/bbrx_crc16.sv",
    "rtl/bbrx_mac_stream.sv",
    "rtl/bbrx_buffer_owner.sv",
    "rtl/bbrx_slot_control.sv",
    "rtl/bbrx_config_sync.sv",
    "rtl/bbrx_status_sync.sv",
    "rtl/bbrx_ahb_slave.sv",
    "rtl/bbrx_register_file.sv",
    "rtl/bbrx_packet_reader.sv",
    "rtl/bbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "adc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/bbrx_tb_ahb.sv",
      "tb/bbrx_tb_mac.sv",
      "tb/bbrx_tb_protocol.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cfo_minus100",
      "+test=cfo_plus100",
      "+test=phases",
      "+test=drift",
      "+test=late_preamble",
      "+test=noise_only,command_snapshot",
      "+test=resets",
      "+test=mac_backpressure",
      "+test=ahb",
      "+test=slot_phases",
      "+test=window2_cfo_plus100,core_reset_mid_packet,window2_cfo_minus100,core_reset_sticky,fab_reset_arm_sweep,arm_refused,tracking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}