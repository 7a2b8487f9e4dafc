{
  "top": "chador_dif",
  "files": [
    "rtl/agc_fast.sv",
    "rtl/ahb_slave.sv",
    "rtl/chador_dif.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/fir_engine.sv",
    "rtl/fir_lane.sv",
    "rtl/fir_multiplier.sv",
    "rtl/fir_pair.sv",
    "rtl/fir_scale.sv",
    "rtl/front_end.sv",
    "rtl/host_bridge.sv",
    "rtl/iq_corrector.sv",
    "rtl/nco_mixer.sv",
    "rtl/notch_bank.sv",
    "rtl/notch_datapath.sv",
    "rtl/notch_seeder.sv",
    "rtl/notch_state.sv",
    "rtl/output_stage.sv",
    "rtl/power_log.sv",
    "rtl/profile_rule.sv",
    "rtl/reset_sync.sv",
    "rtl/sine_table.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chador_dif_tb",
    "files": [
      "tb/chador_dif_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/chador_dif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=agc",
      "+test=host",
      "+test=resets",
      "+test=plan_change,plan_pairs",
      "+test=valid_bits",
      "+test=profile_change",
      "+test=saturation,notch_rails",
      "+test=loops",
      "+test=resets +seed=2",
      "+test=host +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chain.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/chador_dif/setup.tcl",
    "sdc": [
      "flow/chador_dif/func.sdc"
    ]
  },
  "goal": {
    "figure": "products_per_sample",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
