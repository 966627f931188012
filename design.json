{
  "top": "zrop",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/zrop_sram_128x64.sv",
    "rtl/zrop_sram_32x46.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_clock_divider.sv",
    "rtl/zrop_reset_sync.sv",
    "rtl/zrop_reset_handshake.sv",
    "rtl/zrop_tagger.sv",
    "rtl/zrop_rob.sv",
    "rtl/zrop_xbar.sv",
    "rtl/zrop_zstest.sv",
    "rtl/zrop_bank.sv",
    "rtl/zrop_commit.sv",
    "rtl/zrop_claim.sv",
    "rtl/zrop_l2if.sv",
    "rtl/zrop_colorif.sv",
    "rtl/zrop_regs.sv",
    "rtl/zrop_axi.sv",
    "rtl/zrop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "tb/zrop_ref.sv",
      "tb/zrop_l2.sv",
      "tb/zrop_env.sv",
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=misses",
      "+test=hazards",
      "+test=hold",
      "+test=errors",
      "+test=flush",
      "+test=axi",
      "+test=resets",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=overdraw"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/zrop_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zrop_func.sdc"
    ]
  },
  "goal": {
    "figure": "gsamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
