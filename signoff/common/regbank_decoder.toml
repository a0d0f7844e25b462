# ============================================================================
# common/regbank_decoder.toml : decoder partition settings of both grades
# ============================================================================

[files]
synth = "build/regbank_decoder/1_synth.v"
def   = "build/regbank_decoder/final.def"
gds   = "build/regbank_decoder/final.gds"

# clause buffer and uniform macros, with models that have the macros' own ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# return control bits that the scoreboard does not use
[[allow]]
what   = "unread_input"
names  = ["ret_ctrl[9]", "ret_ctrl[10]", "ret_ctrl[11]", "ret_ctrl[12]", "ret_ctrl[13]",
          "ret_ctrl[14]", "ret_ctrl[15]", "ret_ctrl[16]", "ret_ctrl[17]"]
reason = "the return beat's bank and row (ret_ctrl[17:9]) serve the slices; the scoreboard clears by warp and register alone, and the port keeps the whole return control so that the decoder's east pins line up with slice 0's"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# macro clock gates: a gate held open changes no output, so only the macro
# clock checker, which runs with the bench in the simulator, can see it
[[fault]]
name    = "macro_clock_uniform_write_open"
patch   = "tests/cases/macro_clock_uniform_write_open.patch"
command = "make sim"
says    = "macro clock wclk had"

# macro port enables: a clause buffer write enable held at 1 writes the held
# fill word again and changes no output, so only the macro enable checker can
# see it
[[fault]]
name    = "macro_enable_clause_write_stuck"
patch   = "tests/cases/macro_enable_clause_write_stuck.patch"
command = "make sim"
says    = "macro enable wen_in of clause buffer low half was 1"

# scan outputs: the chains are stitched in the layout, so the RTL's scan
# outputs are 0, and only the scan output checker holds them to it
[[fault]]
name    = "scan_out_decoder_high"
patch   = "tests/cases/scan_out_decoder_high.patch"
command = "make scan-out-rtl"
says    = "scan_out[4] of the decoder was 1"

# the bench with the macro clock, macro enable and scan output checkers, so
# that the mutant run sees a gate held open, a stray enable or a scan output
# that is not 0; the design's own bench may not bind into the design
[[extra_bench]]
top      = "regbank_tb"
plusargs = ["+test=workload +seed=1"]
files    = [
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
  "tb/regbank_tb.sv",
  "tests/bench/regbank_macro_clock_check.sv",
  "tests/bench/regbank_macro_enable_check.sv",
  "tests/bench/regbank_scan_out_check.sv"
]
