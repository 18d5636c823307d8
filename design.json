{
  "top": "pim_canceller",
  "files": [
    "rtl/pim_sync.v",
    "rtl/pim_reset_sync.v",
    "rtl/pim_clock_gate.v",
    "rtl/pim_sram_256x128.v",
    "rtl/pim_sram_2048x39.v",
    "rtl/pim_async_fifo.v",
    "rtl/pim_ahb_slave.v",
    "rtl/pim_registers.v",
    "rtl/pim_pilot_buffer.v",
    "rtl/pim_tx_input.v",
    "rtl/pim_rx_input.v",
    "rtl/pim_align_buffer.v",
    "rtl/pim_basis.v",
    "rtl/pim_tap_history.v",
    "rtl/pim_coefficient_bank.v",
    "rtl/pim_mac_column.v",
    "rtl/pim_update_column.v",
    "rtl/pim_output.v",
    "rtl/pim_sequencer.v",
    "rtl/pim_canceller.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pim_canceller_tb",
    "files": ["tb/pim_canceller_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=pingpong",
      "+test=delay",
      "+test=saturation",
      "+test=ecc",
      "+test=modes",
      "+test=ahb",
      "+test=alignment",
      "+test=align_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pim_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/pim_canceller.sdc"]},
  "goal": {"figure": "bench_branch_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
