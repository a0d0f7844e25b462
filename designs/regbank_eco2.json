{
  "top": "regbank",
  "files": [
    "build/regbank_eco2/src/rtl/regbank_pkg.sv",
    "build/regbank_eco2/src/rtl/regbank.sv",
    "build/regbank_eco2/src/rtl/regbank_ahb_slave.sv",
    "build/regbank_eco2/src/rtl/regbank_clock_gate.sv",
    "build/regbank_eco2/src/rtl/regbank_core_registers.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_clause_buffer.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_issue.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_launch.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_scoreboard.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_slots.sv",
    "build/regbank_eco2/src/rtl/regbank_decoder_uniform.sv",
    "build/regbank_eco2/src/rtl/regbank_reset_sync.sv",
    "build/regbank_eco2/src/rtl/regbank_return.sv",
    "build/regbank_eco2/src/rtl/regbank_slice.sv",
    "build/regbank_eco2/src/rtl/regbank_slice_bank.sv",
    "build/regbank_eco2/src/rtl/regbank_slice_decode.sv",
    "build/regbank_eco2/src/rtl/regbank_slice_operand.sv",
    "build/regbank_eco2/src/rtl/regbank_slice_temps.sv",
    "build/regbank_eco2/src/rtl/regbank_slice_write.sv",
    "build/regbank_eco2/src/rtl/regbank_sram_128x64.sv",
    "build/regbank_eco2/src/rtl/regbank_sram_64x64.sv",
    "build/regbank_eco2/src/rtl/regbank_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "regbank_tb",
    "files": [
      "build/regbank_eco2/src/tb/regbank_tb_random.sv",
      "build/regbank_eco2/src/tb/regbank_model.sv",
      "build/regbank_eco2/src/tb/regbank_tb_program.sv",
      "build/regbank_eco2/src/tb/regbank_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=replay +seed=2",
      "+test=loads +seed=3",
      "+test=waiting_returns +seed=4",
      "+test=debug_load +seed=5",
      "+test=uniform +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=reset_crossings +seed=9",
      "+test=conflicts +seed=10",
      "+test=ordering +seed=11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/regbank_eco2/src/tb/regbank_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "regbank_decoder",
    "regbank_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco2.mk",
    "sdc": [
      "constraints/regbank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bundles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
