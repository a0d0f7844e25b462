# ============================================================================
# regbank_eco2.toml : sign-off of the top after its metal-only ECO
# ============================================================================

include = "signoff/regbank_eco2.limits.toml"
design  = "designs/regbank_eco2.json"
patience = 3

# The design description names the RTL and testbench as patched by
# eco/regbank_eco2.patch in a copy under build/regbank_eco2/src (make
# eco2-sources). Synthesis of that RTL is what the layout must equal.
[files]
synth = "build/regbank_eco2/1_synth.v"
def   = "build/regbank_eco2/final.def"
gds   = "build/regbank_eco2/final.gds"

# ============================================================================
# The change against release 2.0
# ============================================================================

# Metal and vias alone change: every cell of the routed top of 2.0 keeps its
# master and place, and fill stays. The used spare flop becomes a sink of
# the count registers' leaf, the one change to the clock tree.
[frozen]
start  = "build/regbank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_50_flop0"]
reason = "the spare flop of group 50 holds READ_CONFLICTS and is clocked from the leaf of the count registers, clknet_leaf_3_clock_tap_top_west_net"

# Estimate of the change (specification, section 8.2): 14 spare cells in two
# groups and no other cell; 32 nets whose pins change, each routed again,
# and up to 3 more for a timing fix with a spare buffer.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 35

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/regbank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/regbank.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan chain ports take half a period in every mode.
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 50]

# In shift every port keeps at least the smallest functional share.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 35]
output_pct = [0, 35]

# ============================================================================
# Partitions and macros
# ============================================================================

# Each partition is placed and routed by its abstract as the top copies it
# (flow/top/abstract.py), with its M3 obstructions cut back to the outline.

[[macro]]
name = "regbank_decoder"
lef  = "build/regbank/abstracts/regbank_decoder.lef"
gds  = "build/regbank_decoder/final.gds"

[macro.lib]
slow    = "build/regbank_decoder/views/routed/regbank_decoder_slow.lib"
typical = "build/regbank_decoder/views/routed/regbank_decoder_typical.lib"
fast    = "build/regbank_decoder/views/routed/regbank_decoder_fast.lib"

[[macro]]
name = "regbank_slice"
lef  = "build/regbank/abstracts/regbank_slice.lef"
gds  = "build/regbank_slice/final.gds"

[macro.lib]
slow    = "build/regbank_slice/views/routed/regbank_slice_slow.lib"
typical = "build/regbank_slice/views/routed/regbank_slice_typical.lib"
fast    = "build/regbank_slice/views/routed/regbank_slice_fast.lib"

# The kit's models of these register files have the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Power
# ============================================================================

# Bumps on a 50 um grid a rail (VDD at x = 25 + 50i, VSS at x = 50i, rows at
# y = 27.65 and 77.65), each a 16 um pad fed at three points on the M9 strap
# centred under it. The list is written by the top's grid-only drop run.
[power]
sources.VDD = [
    ["M9", 25.000, 21.650],
    ["M9", 25.000, 27.650],
    ["M9", 25.000, 33.650],
    ["M9", 25.000, 71.650],
    ["M9", 25.000, 77.650],
    ["M9", 25.000, 83.650],
    ["M9", 75.000, 21.650],
    ["M9", 75.000, 27.650],
    ["M9", 75.000, 33.650],
    ["M9", 75.000, 71.650],
    ["M9", 75.000, 77.650],
    ["M9", 75.000, 83.650],
    ["M9", 125.000, 21.650],
    ["M9", 125.000, 27.650],
    ["M9", 125.000, 33.650],
    ["M9", 125.000, 71.650],
    ["M9", 125.000, 77.650],
    ["M9", 125.000, 83.650],
    ["M9", 175.000, 21.650],
    ["M9", 175.000, 27.650],
    ["M9", 175.000, 33.650],
    ["M9", 175.000, 71.650],
    ["M9", 175.000, 77.650],
    ["M9", 175.000, 83.650],
    ["M9", 225.000, 21.650],
    ["M9", 225.000, 27.650],
    ["M9", 225.000, 33.650],
    ["M9", 225.000, 71.650],
    ["M9", 225.000, 77.650],
    ["M9", 225.000, 83.650],
    ["M9", 275.000, 21.650],
    ["M9", 275.000, 27.650],
    ["M9", 275.000, 33.650],
    ["M9", 275.000, 71.650],
    ["M9", 275.000, 77.650],
    ["M9", 275.000, 83.650],
    ["M9", 325.000, 21.650],
    ["M9", 325.000, 27.650],
    ["M9", 325.000, 33.650],
    ["M9", 325.000, 71.650],
    ["M9", 325.000, 77.650],
    ["M9", 325.000, 83.650],
    ["M9", 375.000, 21.650],
    ["M9", 375.000, 27.650],
    ["M9", 375.000, 33.650],
    ["M9", 375.000, 71.650],
    ["M9", 375.000, 77.650],
    ["M9", 375.000, 83.650],
]
sources.VSS = [
    ["M9", 50.000, 21.650],
    ["M9", 50.000, 27.650],
    ["M9", 50.000, 33.650],
    ["M9", 50.000, 71.650],
    ["M9", 50.000, 77.650],
    ["M9", 50.000, 83.650],
    ["M9", 100.000, 21.650],
    ["M9", 100.000, 27.650],
    ["M9", 100.000, 33.650],
    ["M9", 100.000, 71.650],
    ["M9", 100.000, 77.650],
    ["M9", 100.000, 83.650],
    ["M9", 150.000, 21.650],
    ["M9", 150.000, 27.650],
    ["M9", 150.000, 33.650],
    ["M9", 150.000, 71.650],
    ["M9", 150.000, 77.650],
    ["M9", 150.000, 83.650],
    ["M9", 200.000, 21.650],
    ["M9", 200.000, 27.650],
    ["M9", 200.000, 33.650],
    ["M9", 200.000, 71.650],
    ["M9", 200.000, 77.650],
    ["M9", 200.000, 83.650],
    ["M9", 250.000, 21.650],
    ["M9", 250.000, 27.650],
    ["M9", 250.000, 33.650],
    ["M9", 250.000, 71.650],
    ["M9", 250.000, 77.650],
    ["M9", 250.000, 83.650],
    ["M9", 300.000, 21.650],
    ["M9", 300.000, 27.650],
    ["M9", 300.000, 33.650],
    ["M9", 300.000, 71.650],
    ["M9", 300.000, 77.650],
    ["M9", 300.000, 83.650],
    ["M9", 350.000, 21.650],
    ["M9", 350.000, 27.650],
    ["M9", 350.000, 33.650],
    ["M9", 350.000, 71.650],
    ["M9", 350.000, 77.650],
    ["M9", 350.000, 83.650],
]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# ============================================================================
# Crossings
# ============================================================================

# In shift, test_mode passes both raw resets straight to the registers. The
# reset ports are held for all of shift and capture. The check searches no
# crossing in shift and reports fabric_rst_n there as unmatched, so the entry
# names the core reset alone.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets are static in test"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_core_registers.acknowledge", "u_core_registers.core_in_reset"]
reason = "request and acknowledge of the AHB handshake and the core's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data",
          "u_core_registers.acknowledge_data"]
reason = "held by their own side from the start of a transfer, and loaded on the far side only after its synchronized request or acknowledge"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite fields that the slave ignores: every access acts on the whole word, bursts and protection are not used, HTRANS[1] alone tells a transfer, and no register holds more than seven bits"

# macro clock gates: a gate held open changes no output, so only the macro
# clock checker, which runs with the bench in the simulator, can see it
[[fault]]
name    = "macro_clock_read_open"
patch   = "tests/cases/macro_clock_read_open.patch"
command = "make sim-eco2"
says    = "macro clock rclk had"

# macro port enables: a bank write enable held at 1 under a mask of idle lanes
# changes no output, so only the macro enable checker can see it
[[fault]]
name    = "macro_enable_write_stuck"
patch   = "tests/cases/macro_enable_write_stuck.patch"
command = "make sim-eco2"
says    = "macro enable wen_in of bank 0 macro 0 was 1"

# the bench with the macro clock checker, so that the mutant run sees a gate
# held open; the design's own bench may not bind into the design. The macro
# enable checker stays out: it reads each macro's expected enables from its
# partition's instance, which the top's flattened mutant netlist does not
# keep, and the partitions' own mutant runs carry it
[[extra_bench]]
top      = "regbank_tb"
plusargs = ["+test=workload +seed=1"]
files    = [
  "build/regbank_eco2/src/tb/regbank_tb_random.sv",
  "build/regbank_eco2/src/tb/regbank_model.sv",
  "build/regbank_eco2/src/tb/regbank_tb_program.sv",
  "build/regbank_eco2/src/tb/regbank_tb.sv",
  "tests/bench/regbank_macro_clock_check.sv"
]
