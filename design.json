{
  "top": "brunig_lcm",
  "files": [
    "rtl/lcm_clock_gate.v",
    "rtl/lcm_clock_mux.v",
    "rtl/lcm_sync.v",
    "rtl/lcm_reset_sync.v",
    "rtl/lcm_sram_bank.v",
    "rtl/lcm_ring_node.v",
    "rtl/lcm_register_bridge.v",
    "rtl/lcm_error_mask.v",
    "rtl/lcm_control.v",
    "rtl/lcm_mbist.v",
    "rtl/lcm_descriptor_table.v",
    "rtl/lcm_switch_table.v",
    "rtl/lcm_benes.v",
    "rtl/lcm_address_unit.v",
    "rtl/lcm_write_port.v",
    "rtl/lcm_read_port.v",
    "rtl/lcm_scoreboard.v",
    "rtl/lcm_bank_control.v",
    "rtl/lcm_read_data.v",
    "rtl/brunig_lcm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brunig_lcm_tb",
    "files": [
      "tb/brunig_lcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=ordering",
      "+test=views",
      "+test=errors,error_count,error_mask,mask_resets",
      "+test=aliasing,addressing",
      "+test=ring,ring_busy",
      "+test=config +sram_coupling_fault=C59A",
      "+test=resets",
      "+test=mbist,bist_release",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lcm_reference_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
