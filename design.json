{
  "top": "mandrel_chip",
  "files": [
    "rtl/binomial_column.sv",
    "rtl/binomial_row.sv",
    "rtl/cfar.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/control_registers.sv",
    "rtl/event_encoder.sv",
    "rtl/event_fifo.sv",
    "rtl/event_output.sv",
    "rtl/gaussian_bank.sv",
    "rtl/hold_delay.sv",
    "rtl/line_buffer.sv",
    "rtl/line_window.sv",
    "rtl/line_writer.sv",
    "rtl/mandrel_chip.sv",
    "rtl/mandrel_core.sv",
    "rtl/memory_bist.sv",
    "rtl/noise_normalizer.sv",
    "rtl/pixel_capture.sv",
    "rtl/pixel_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_port.sv",
    "rtl/scale_max.sv",
    "rtl/sigma_table.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mandrel_tb",
    "files": [
      "tb/event_receiver.sv",
      "tb/mandrel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=scales_edges +seed=3",
      "+test=malformed +seed=4",
      "+test=ring +seed=5",
      "+test=bist +seed=6",
      "+test=resets +seed=7",
      "+test=crossings +seed=8",
      "+test=event_output +seed=9",
      "+test=overflow +seed=10",
      "+test=ready,ring_busy +seed=11",
      "+test=test_mode +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mandrel_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
