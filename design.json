{
  "top": "cagayan",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_switch.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/rise_delay.sv",
    "rtl/ddr_mux.sv",
    "rtl/scan_port.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_controller.sv",
    "rtl/value_bridge.sv",
    "rtl/event_bridge.sv",
    "rtl/port_receiver.sv",
    "rtl/reference_tracker.sv",
    "rtl/hit_queue.sv",
    "rtl/output_fifo.sv",
    "rtl/record_packer.sv",
    "rtl/output_link.sv",
    "rtl/reorder_window.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/delta_coder.sv",
    "rtl/latency_monitor.sv",
    "rtl/span_floor.sv",
    "rtl/sort_core.sv",
    "rtl/spi_port.sv",
    "rtl/metal_option.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/cagayan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_link", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cagayan_tb",
    "files": ["tb/cagayan_model.sv", "tb/activity_monitor.sv", "tb/cagayan_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=throughput",
      "+test=fullrate",
      "+test=latency",
      "+test=virus",
      "+test=sparse",
      "+test=silence",
      "+test=backpressure",
      "+test=lateness",
      "+test=registers",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cagayan_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/cagayan.sdc"]
  },
  "goal": {"figure": "bench_mhits_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst", "doc/plan.rst"]}
}
