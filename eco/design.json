{
  "top": "atrium",
  "files": [
    "build/eco/src/rtl/adc_capture.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/atrium.sv",
    "build/eco/src/rtl/atrium_core.sv",
    "build/eco/src/rtl/baseline_restorer.sv",
    "build/eco/src/rtl/carry_buffer.sv",
    "build/eco/src/rtl/channel.sv",
    "build/eco/src/rtl/channel_buffers.sv",
    "build/eco/src/rtl/channel_config.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/config_regs.sv",
    "build/eco/src/rtl/engine_lane.sv",
    "build/eco/src/rtl/fine_time_divider.sv",
    "build/eco/src/rtl/inverse_shaper.sv",
    "build/eco/src/rtl/link_rx.sv",
    "build/eco/src/rtl/link_tx.sv",
    "build/eco/src/rtl/mbist_collar.sv",
    "build/eco/src/rtl/mbist_controller.sv",
    "build/eco/src/rtl/peak_finder.sv",
    "build/eco/src/rtl/record_arbiter.sv",
    "build/eco/src/rtl/record_builder.sv",
    "build/eco/src/rtl/record_fifo.sv",
    "build/eco/src/rtl/recursive_section.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_fifo.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/subtraction_engine.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/template_store.sv",
    "build/eco/src/rtl/timebase.sv"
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
      "build/eco/src/tb/atrium_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 17,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=build/eco/src/tests/cases/workload",
      "+test=overload +case=build/eco/src/tests/cases/overload",
      "+test=config +case=build/eco/src/tests/cases/config",
      "+test=readback +case=build/eco/src/tests/cases/readback",
      "+test=stall +case=build/eco/src/tests/cases/stall",
      "+test=linkreset +case=build/eco/src/tests/cases/linkreset",
      "+test=resets +case=build/eco/src/tests/cases/resets",
      "+test=resetsweep +case=build/eco/src/tests/cases/resetsweep",
      "+test=mbist +case=build/eco/src/tests/cases/mbist",
      "+test=edges +case=build/eco/src/tests/cases/edges",
      "+test=random +case=build/eco/src/tests/cases/random",
      "+test=halt +case=build/eco/src/tests/cases/halt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/atrium_model.py",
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
