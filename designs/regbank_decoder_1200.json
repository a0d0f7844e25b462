{
  "top": "regbank_decoder",
  "files": [
    "rtl/regbank_pkg.sv",
    "rtl/regbank_decoder.sv",
    "rtl/regbank_decoder_clause_buffer.sv",
    "rtl/regbank_decoder_issue.sv",
    "rtl/regbank_decoder_launch.sv",
    "rtl/regbank_decoder_scoreboard.sv",
    "rtl/regbank_decoder_slots.sv",
    "rtl/regbank_decoder_uniform.sv",
    "rtl/regbank_sram_128x64.sv",
    "rtl/regbank_sram_64x64.sv",
    "rtl/regbank_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "regbank_tb",
    "files": [
      "rtl/regbank.sv",
      "rtl/regbank_ahb_slave.sv",
      "rtl/regbank_core_registers.sv",
      "rtl/regbank_reset_sync.sv",
      "rtl/regbank_return.sv",
      "rtl/regbank_slice.sv",
      "rtl/regbank_slice_bank.sv",
      "rtl/regbank_slice_decode.sv",
      "rtl/regbank_slice_operand.sv",
      "rtl/regbank_slice_temps.sv",
      "rtl/regbank_slice_write.sv",
      "rtl/regbank_sync.sv",
      "tb/regbank_tb_random.sv",
      "tb/regbank_model.sv",
      "tb/regbank_tb_program.sv",
      "tb/regbank_tb.sv"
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
    ],
    "instance": "dut.u_decoder"
  },
  "spec": "doc/partitions.rst",
  "model": "tb/regbank_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/regbank_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
