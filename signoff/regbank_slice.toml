# regbank_slice: implementation settings of the lane-slice partition

include = "signoff/regbank_slice.limits.toml"
design  = "designs/regbank_slice.json"

[files]
synth = "build/regbank_slice/1_synth.v"
def   = "build/regbank_slice/final.def"
gds   = "build/regbank_slice/final.gds"

# modes: one constraints file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/regbank_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/regbank_slice.sdc"]

# bank macros, with a model that has the macro's own ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# port budgets, in ns of the 0.9375 ns cycle in both modes
[[timing.port]]
name     = "core_rst_n"
input_ns = [0, 0.46875]

[[timing.port]]
name     = "scan_en"
input_ns = [0, 0.46875]

[[timing.port]]
name     = "scan_in*"
input_ns = [0, 0.46875]

[[timing.port]]
name     = "slice_index*"
input_ns = [0, 0.46875]

[[timing.port]]
name      = "scan_out*"
output_ns = [0, 0.46875]

[[timing.port]]
name      = "debug_*"
output_ns = [0, 0.46875]

[[timing.port]]
name     = "result*"
input_ns = [0, 0.375]

[[timing.port]]
name      = "operand*"
output_ns = [0, 0.375]

[[timing.port]]
name     = "bcast_in*"
input_ns = [0, 0.505]

[[timing.port]]
name     = "ret_in_*"
input_ns = [0, 0.495]

[[timing.port]]
name      = "chain_out*"
output_ns = [0, 0.48875]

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

# the bench with the macro clock and enable checkers, so that the mutant run
# sees a gate held open or a stray enable; the design's own bench may not
# bind into the design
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
  "tests/bench/regbank_macro_enable_check.sv"
]
