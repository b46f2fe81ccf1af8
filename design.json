{
  "top": "narrows_ame",
  "files": [
    "rtl/ame_schedule_pkg.sv",
    "rtl/ame_sync.sv",
    "rtl/ame_reset_sync.sv",
    "rtl/ame_clock_gate.sv",
    "rtl/ame_sram_1k.sv",
    "rtl/ame_sram_2k.sv",
    "rtl/ame_multiplier.sv",
    "rtl/ame_multiplier_array.sv",
    "rtl/ame_resampler.sv",
    "rtl/ame_equalizer.sv",
    "rtl/ame_filter_volume.sv",
    "rtl/ame_send.sv",
    "rtl/ame_pipeline.sv",
    "rtl/ame_fetch.sv",
    "rtl/ame_mix_output.sv",
    "rtl/ame_gain_loader.sv",
    "rtl/ame_memory_arbiter.sv",
    "rtl/ame_sequencer.sv",
    "rtl/ame_core.sv",
    "rtl/ame_ahb_slave.sv",
    "rtl/ame_register_bridge.sv",
    "rtl/ame_registers.sv",
    "rtl/narrows_ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "fabric_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "narrows_ame_tb",
    "files": [
      "tb/narrows_ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=fabric_reset",
      "+test=stalls",
      "+test=limits",
      "+test=context_writes",
      "+test=coeff_rewrite",
      "+test=submix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ame_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
