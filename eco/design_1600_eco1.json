{
  "top": "ilex_epu",
  "files": [
    "build/eco1/rtl/epu_sync.v",
    "build/eco1/rtl/epu_reset_sync.v",
    "build/eco1/rtl/epu_clock_gate.v",
    "build/eco1/rtl/epu_sram_256x128.v",
    "build/eco1/rtl/epu_sram_256x64.v",
    "build/eco1/rtl/epu_csa_tree.v",
    "build/eco1/rtl/epu_cmul.v",
    "build/eco1/rtl/epu_mac_acc.v",
    "build/eco1/rtl/epu_butterfly.v",
    "build/eco1/rtl/epu_addsub.v",
    "build/eco1/rtl/epu_rotator.v",
    "build/eco1/rtl/epu_lane_ctrl.v",
    "build/eco1/rtl/epu_lane.v",
    "build/eco1/rtl/epu_key_ingress.v",
    "build/eco1/rtl/epu_decomposer.v",
    "build/eco1/rtl/epu_mac_combine.v",
    "build/eco1/rtl/epu_bank_array.v",
    "build/eco1/rtl/epu_recombiner.v",
    "build/eco1/rtl/epu_sequencer.v",
    "build/eco1/rtl/epu_cdc_handshake.v",
    "build/eco1/rtl/epu_core_regs.v",
    "build/eco1/rtl/epu_ahb_slave.v",
    "build/eco1/rtl/ilex_epu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilex_epu_tb",
    "files": [
      "build/eco1/tb/ilex_epu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.625",
      "+test=stalls +seed=1 +then=done_edge +period_ns=0.625",
      "+test=stalls +seed=2 +period_ns=0.625",
      "+test=monomial +then=stop_rerun +period_ns=0.625",
      "+test=extremes +then=stop_resets +period_ns=0.625",
      "+test=core_reset +period_ns=0.625",
      "+test=fabric_reset +period_ns=0.625",
      "+test=reset_sweep +period_ns=0.625",
      "+test=both_resets +seed=3 +period_ns=0.625",
      "+test=result_stall_reset +period_ns=0.625",
      "+test=markers +then=stop_race +period_ns=0.625",
      "+test=ahb +then=stopped +period_ns=0.625"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ilex_epu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
