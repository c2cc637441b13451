{
  "top": "kkr_lane",
  "files": [
    "rtl/kkr_pkg.sv",
    "rtl/kkr_tables_pkg.sv",
    "rtl/kkr_sync.sv",
    "rtl/kkr_clock_gate.sv",
    "rtl/kkr_log.sv",
    "rtl/kkr_csa_tree.sv",
    "rtl/kkr_hilbert.sv",
    "rtl/kkr_phasor.sv",
    "rtl/kkr_carrier.sv",
    "rtl/kkr_tile.sv",
    "rtl/kkr_config_reg.sv",
    "rtl/kkr_column_ctrl.sv",
    "rtl/kkr_spine.sv",
    "rtl/kkr_adder.sv",
    "rtl/kkr_amp_est.sv",
    "rtl/kkr_regs.sv",
    "rtl/kkr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kkr_lane_tb",
    "files": [
      "tb/kkr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crosscheck_stimulus.hex",
      "tests/cases/crosscheck_expected.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=registers",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=gaps",
      "+test=walk",
      "+test=extremes",
      "+test=lower_sideband",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=crosscheck"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kkr_model.py",
  "macros": [
    "kkr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/sdc/kkr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_samples_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
