{
  "top": "alf_est",
  "files": [
    "rtl/alf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/alf_in_buf.sv",
    "rtl/alf_fwd.sv",
    "rtl/alf_classify.sv",
    "rtl/alf_diff.sv",
    "rtl/alf_mul.sv",
    "rtl/alf_lane.sv",
    "rtl/alf_blocksum.sv",
    "rtl/alf_stats.sv",
    "rtl/alf_solver_mul.sv",
    "rtl/alf_solver_div.sv",
    "rtl/alf_solver_dp.sv",
    "rtl/alf_solver_bank.sv",
    "rtl/alf_solver_seq.sv",
    "rtl/alf_solver_merge.sv",
    "rtl/alf_solver_pic.sv",
    "rtl/alf_solver.sv",
    "rtl/alf_regs.sv",
    "rtl/alf_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alf_est_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/alf_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2 +gap=30 +host_delay=3 +early_release=1",
      "+test=hold_off +seed=3 +gap=10",
      "+test=clip_trial +seed=4",
      "+test=trial_cancel +seed=11",
      "+test=core_reset +seed=5 +gap=5",
      "+test=cfg_reset +seed=6 +host_delay=2 +core_first=1",
      "+test=framing +seed=7 +gap=20",
      "+test=settings +seed=8 +host_delay=5 +early_release=1",
      "+test=host_race +seed=9 +host_delay=1",
      "+test=reset_phase +seed=10 +gap=15",
      "+test=zero_energy +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/alf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alf_est.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}