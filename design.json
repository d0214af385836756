{
  "top": "fortore_hmm",
  "files": [
    "rtl/fortore_hmm.v",
    "rtl/address_stage.v",
    "rtl/bank_array.v",
    "rtl/beat_input.v",
    "rtl/clock_gate.v",
    "rtl/command_link.v",
    "rtl/first_one.v",
    "rtl/header_hash.v",
    "rtl/insert_engine.v",
    "rtl/key_carry.v",
    "rtl/one_hot_select.v",
    "rtl/priority_select.v",
    "rtl/reset_sync.v",
    "rtl/resolver.v",
    "rtl/ring_interface.v",
    "rtl/sram_key_bank.v",
    "rtl/sram_result_bank.v",
    "rtl/stash.v",
    "rtl/sync_2flop.v",
    "rtl/table_core.v",
    "rtl/way_compare.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fortore_hmm_tb",
    "files": [
      "tb/fortore_hmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=multibeat",
      "+test=commands",
      "+test=fill",
      "+test=walk_bursts",
      "+test=step_rate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring_registers",
      "+test=clear",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fortore_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fortore_hmm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}