{
  "top": "pelite_ddc",
  "files": [
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/nco_mixer.v",
    "rtl/decimator_adder.v",
    "rtl/decimator.v",
    "rtl/fft_adder.v",
    "rtl/fft_product.v",
    "rtl/fft_engine.v",
    "rtl/corrector_adder.v",
    "rtl/corrector_csa_tree.v",
    "rtl/corrector_dot_product.v",
    "rtl/corrector.v",
    "rtl/reorder_buffer.v",
    "rtl/reg_port.v",
    "rtl/frame_sequencer.v",
    "rtl/pelite_ddc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_samp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pelite_ddc_tb",
    "files": [
      "tb/pelite_ddc_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_samp",
      "+test=reset_cfg",
      "+test=first_access",
      "+test=registers",
      "+test=coef_adapt",
      "+test=config_phase",
      "+test=odd_bin",
      "+test=same_bank",
      "+test=full_scale",
      "+test=retune"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pelite_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 1536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
