{
  "top": "kingpost",
  "files": [
    "rtl/kp_pkg.sv",
    "rtl/kp_clock_gate.sv",
    "rtl/kp_reset_sync.sv",
    "rtl/kp_sram_512x64.sv",
    "rtl/kp_sram_256x32.sv",
    "rtl/kp_thru.sv",
    "rtl/kp_smp_in.sv",
    "rtl/kp_dec_in.sv",
    "rtl/kp_tap_out.sv",
    "rtl/kp_chipgen.sv",
    "rtl/kp_chip_line.sv",
    "rtl/kp_lane.sv",
    "rtl/kp_repsum.sv",
    "rtl/kp_norm.sv",
    "rtl/kp_seq.sv",
    "rtl/kingpost.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kingpost_tb",
    "files": [
      "tb/kingpost_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cells",
      "+test=fullscale",
      "+test=seeding",
      "+test=tapstall",
      "+test=reset",
      "+test=errors",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kingpost_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kingpost.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
