# ============================================================================
# common/regbank_slice.toml : lane-slice partition settings of both grades
# ============================================================================

[files]
synth = "build/regbank_slice/1_synth.v"
def   = "build/regbank_slice/final.def"
gds   = "build/regbank_slice/final.gds"

# bank macros, with a model that has the macro's own ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# macro clock gates: a gate held open changes no output, so only the macro
# clock checker, which runs with the bench in the simulator, can see it
[[fault]]
name    = "macro_clock_read_open"
patch   = "tests/cases/macro_clock_read_open.patch"
command = "make sim"
says    = "macro clock rclk had"

# macro port enables: a read enable held at 1 changes no output and keeps
# the gate and its pin in step, so only the macro enable checker can see it
[[fault]]
name    = "macro_enable_read_stuck"
patch   = "tests/cases/macro_enable_read_stuck.patch"
command = "make sim"
says    = "macro enable ren_in of bank 2 macro 0 was 1"

# scan outputs: the chains are stitched in the layout, so the RTL's scan
# outputs are 0, and only the scan output checker holds them to it
[[fault]]
name    = "scan_out_slice_high"
patch   = "tests/cases/scan_out_slice_high.patch"
command = "make scan-out-rtl"
says    = "scan_out[8] of slice 0 was 1"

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
  "rtl/regbank_decoder.sv",
  "rtl/regbank_decoder_clause_buffer.sv",
  "rtl/regbank_decoder_issue.sv",
  "rtl/regbank_decoder_launch.sv",
  "rtl/regbank_decoder_scoreboard.sv",
  "rtl/regbank_decoder_slots.sv",
  "rtl/regbank_decoder_uniform.sv",
  "rtl/regbank_reset_sync.sv",
  "rtl/regbank_return.sv",
  "rtl/regbank_sram_64x64.sv",
  "rtl/regbank_sync.sv",
  "rtl/models/fakeregfile_64x64.sv",
  "tb/regbank_tb_random.sv",
  "tb/regbank_model.sv",
  "tb/regbank_tb_program.sv",
  "tb/regbank_tb.sv",
  "tests/bench/regbank_macro_clock_check.sv",
  "tests/bench/regbank_macro_enable_check.sv",
  "tests/bench/regbank_scan_out_check.sv"
]
