{
  "top": "dauntless",
  "files": [
    "rtl/dft_pkg.sv",
    "rtl/dft_plan_pkg.sv",
    "rtl/dft_reset_sync.sv",
    "rtl/dft_sync.sv",
    "rtl/dft_clock_gate.sv",
    "rtl/dft_sram_256x128.sv",
    "rtl/dft_sram_256x64.sv",
    "rtl/dft_sram_128x64.sv",
    "rtl/dft_plan_fifo.sv",
    "rtl/dft_step_lookup.sv",
    "rtl/dft_butterfly.sv",
    "rtl/dft_twiddle.sv",
    "rtl/dft_stage_flop.sv",
    "rtl/dft_stage_sram_memory.sv",
    "rtl/dft_stage_sram_reader.sv",
    "rtl/dft_stage_sram_writer.sv",
    "rtl/dft_stage_sram.sv",
    "rtl/dft_apb_regs.sv",
    "rtl/dft_core_ctrl.sv",
    "rtl/dft_sensor_if.sv",
    "rtl/dft_input.sv",
    "rtl/dft_ring.sv",
    "rtl/dft_sequencer.sv",
    "rtl/dft_output.sv",
    "rtl/dft_pipe_ctrl.sv",
    "rtl/dauntless.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dauntless_tb",
    "files": [
      "tb/sensor_env_pkg.sv",
      "tb/memory_monitor.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/ICGx2_ASAP7_75t_R.v",
      "tb/models/thermal_droop_sensor.sv",
      "tb/dauntless_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "MACRO_CHECKS": 1
    },
    "plusargs": [
      "+test=workload",
      "+test=review_pairs",
      "+test=review_sweep",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=drain_latency",
      "+test=rate_after_stop",
      "+test=errors",
      "+test=registers",
      "+test=sensor"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dauntless_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
