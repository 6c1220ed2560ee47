{
  "top": "ilex_epu",
  "files": [
    "rtl/epu_sync.v",
    "rtl/epu_reset_sync.v",
    "rtl/epu_clock_gate.v",
    "rtl/epu_sram_256x128.v",
    "rtl/epu_sram_256x64.v",
    "rtl/epu_csa_tree.v",
    "rtl/epu_cmul.v",
    "rtl/epu_mac_acc.v",
    "rtl/epu_butterfly.v",
    "rtl/epu_addsub.v",
    "rtl/epu_rotator.v",
    "rtl/epu_lane_ctrl.v",
    "rtl/epu_lane.v",
    "rtl/epu_key_ingress.v",
    "rtl/epu_decomposer.v",
    "rtl/epu_mac_combine.v",
    "rtl/epu_bank_array.v",
    "rtl/epu_recombiner.v",
    "rtl/epu_sequencer.v",
    "rtl/epu_cdc_handshake.v",
    "rtl/epu_core_regs.v",
    "rtl/epu_ahb_slave.v",
    "rtl/ilex_epu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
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
      "tb/ilex_epu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=monomial",
      "+test=extremes",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=both_resets +seed=3",
      "+test=result_stall_reset",
      "+test=markers",
      "+test=ahb"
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
