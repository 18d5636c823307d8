{
  "top": "pim_canceller",
  "files": [
    "build/eco/src/rtl/pim_sync.v",
    "build/eco/src/rtl/pim_reset_sync.v",
    "build/eco/src/rtl/pim_clock_gate.v",
    "build/eco/src/rtl/pim_sram_256x128.v",
    "build/eco/src/rtl/pim_sram_2048x39.v",
    "build/eco/src/rtl/pim_async_fifo.v",
    "build/eco/src/rtl/pim_ahb_slave.v",
    "build/eco/src/rtl/pim_registers.v",
    "build/eco/src/rtl/pim_pilot_buffer.v",
    "build/eco/src/rtl/pim_tx_input.v",
    "build/eco/src/rtl/pim_rx_input.v",
    "build/eco/src/rtl/pim_align_buffer.v",
    "build/eco/src/rtl/pim_basis.v",
    "build/eco/src/rtl/pim_tap_history.v",
    "build/eco/src/rtl/pim_coefficient_bank.v",
    "build/eco/src/rtl/pim_mac_column.v",
    "build/eco/src/rtl/pim_update_column.v",
    "build/eco/src/rtl/pim_output.v",
    "build/eco/src/rtl/pim_sequencer.v",
    "build/eco/src/rtl/pim_canceller.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pim_canceller_tb",
    "files": [
      "build/eco/src/tb/pim_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=reset_clk +cases=build/eco/src/tests/cases",
      "+test=reset_hclk +cases=build/eco/src/tests/cases",
      "+test=pingpong +cases=build/eco/src/tests/cases",
      "+test=delay +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases",
      "+test=ecc +cases=build/eco/src/tests/cases",
      "+test=modes +cases=build/eco/src/tests/cases",
      "+test=ahb +cases=build/eco/src/tests/cases",
      "+test=alignment +cases=build/eco/src/tests/cases",
      "+test=align_lost +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pim_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast.mk",
    "sdc": [
      "flow/constraints/pim_canceller.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branch_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
