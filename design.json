{
  "top": "atrium",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/atrium.sv",
    "rtl/atrium_core.sv",
    "rtl/baseline_restorer.sv",
    "rtl/carry_buffer.sv",
    "rtl/channel.sv",
    "rtl/channel_buffers.sv",
    "rtl/channel_config.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/engine_lane.sv",
    "rtl/fine_time_divider.sv",
    "rtl/inverse_shaper.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/metal_option.sv",
    "rtl/peak_finder.sv",
    "rtl/record_arbiter.sv",
    "rtl/record_builder.sv",
    "rtl/record_fifo.sv",
    "rtl/recursive_section.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sram_512x64.sv",
    "rtl/subtraction_engine.sv",
    "rtl/sync_2ff.sv",
    "rtl/template_store.sv",
    "rtl/timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "link_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atrium_tb",
    "files": [
      "tb/atrium_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=config",
      "+test=readback",
      "+test=stall",
      "+test=linkreset",
      "+test=resets",
      "+test=resetsweep",
      "+test=mbist",
      "+test=edges",
      "+test=random",
      "+test=halt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/atrium_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_cycles_per_record",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}