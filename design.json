{
  "top": "d2drx",
  "files": [
    "rtl/d2drx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_deskew.sv",
    "rtl/spare_monitor.sv",
    "rtl/repair_mux.sv",
    "rtl/flit_assembler.sv",
    "rtl/decode_control.sv",
    "rtl/fec_decoder.sv",
    "rtl/flit_crc.sv",
    "rtl/error_counters.sv",
    "rtl/event_logger.sv",
    "rtl/lane_classifier.sv",
    "rtl/module_registers.sv",
    "rtl/snapshot_ram.sv",
    "rtl/event_log_ram.sv",
    "rtl/rx_module.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_reset_control.sv",
    "rtl/register_bridge.sv",
    "rtl/register_port.sv",
    "rtl/sideband_port.sv",
    "rtl/flit_counter.sv",
    "rtl/lane_marker_detect.sv",
    "rtl/sparing_sequencer.sv",
    "rtl/phy_boundary.sv",
    "rtl/lane_station.sv",
    "rtl/payload_station.sv",
    "rtl/control_station.sv",
    "rtl/fabric_merge.sv",
    "rtl/d2drx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2drx_tb",
    "files": [
      "tb/flit_code_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/far_die_transmitter.sv",
      "tb/far_die_sideband.sv",
      "tb/fabric_monitor.sv",
      "tb/error_scoreboard.sv",
      "tb/d2drx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=repair",
      "+test=retrain",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=skew +phase=0",
      "+test=skew +phase=1",
      "+test=cross",
      "+test=maps",
      "+test=ranking",
      "+test=link_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/counters.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "rx_module"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/d2drx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}