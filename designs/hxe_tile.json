{
  "top": "hxe_tile",
  "files": [
    "rtl/hxe_pkg.sv",
    "rtl/hxe_coef.sv",
    "rtl/hxe_lane.sv",
    "rtl/hxe_tile_ctrl.sv",
    "rtl/hxe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hxe_tb",
    "files": [
      "rtl/hxe_clock_gate.sv",
      "rtl/hxe_sync_ff.sv",
      "rtl/hxe_reset_sync.sv",
      "rtl/hxe_secded_enc.sv",
      "rtl/hxe_secded_dec.sv",
      "rtl/hxe_ram_128x64.sv",
      "rtl/hxe_bank.sv",
      "rtl/hxe_dist.sv",
      "rtl/hxe_coll.sv",
      "rtl/hxe_seq.sv",
      "rtl/hxe_lockstep_cmp.sv",
      "rtl/hxe_regs_port.sv",
      "rtl/hxe_regs_core.sv",
      "rtl/hxe_regs.sv",
      "rtl/hxe_test_clock.sv",
      "rtl/hxe_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/hxe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/hxe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
