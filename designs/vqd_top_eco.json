{
  "top": "vqd_top",
  "files": [
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/lane/*.sv",
    "build/eco/src/rtl/codebook/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vqd_tb",
    "files": [
      "build/eco/src/tb/vqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision_b"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +cases=basic,edges,rows +ready=toggle",
      "+test=one_context +cases=one_context,late_words,rate_steps +ready=random +gaps=20 +seed=3",
      "+test=one_bank +cases=one_bank,buffers +ready=burst +hold_output +seed=4",
      "+test=skew +cases=skew,rate_bypass,rate_frames +gaps=5,0 +seed=5",
      "+test=reload +cases=reload,rate_field +ready=random +ready_pct=40 +seed=6",
      "+test=errors +cases=malformed,underrun,errors_held +gaps=30 +ready=burst +seed=7",
      "+test=core_reset,short_reset +ready=random +seed=9",
      "+test=fab_reset +cases=basic,malformed +ready=burst +seed=10",
      "+test=reset_sweep +ready=random +ready_pct=70 +seed=11",
      "+test=hold_sweep +cases=one_context,split_context,one_context,split_context,delayed_words,rate_bypass +ready=sweep +gaps=0,0,85,85 +seed=12",
      "+test=credit_stalls +cases=one_bank,basic,rate_frames +ready=burst +burst_high=24 +burst_low=400 +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vqd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "vqd_lane",
    "vqd_codebook"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "indices_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
