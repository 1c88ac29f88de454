{
  "top": "hxe_top",
  "files": [
    "rtl/hxe_pkg.sv",
    "rtl/hxe_sync_ff.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_test_clock.sv",
    "rtl/hxe_secded_enc.sv",
    "rtl/hxe_secded_dec.sv",
    "rtl/hxe_ram_128x64.sv",
    "rtl/hxe_bank.sv",
    "rtl/hxe_coef.sv",
    "rtl/hxe_lane.sv",
    "rtl/hxe_tile_ctrl.sv",
    "rtl/hxe_tile.sv",
    "rtl/hxe_dist.sv",
    "rtl/hxe_coll.sv",
    "rtl/hxe_seq.sv",
    "rtl/hxe_lockstep_cmp.sv",
    "rtl/hxe_regs_port.sv",
    "rtl/hxe_regs_core.sv",
    "rtl/hxe_regs.sv",
    "rtl/hxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxe_tb",
    "files": [
      "tb/hxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=two_pass +seed=2",
      "+test=eight_pass +seed=3",
      "+test=stalls +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=reg_timing +seed=8",
      "+test=ecc +seed=9",
      "+test=lockstep +seed=10",
      "+test=borders +seed=11",
      "+test=model_cex +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "hxe_tile",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hxe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phase_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
