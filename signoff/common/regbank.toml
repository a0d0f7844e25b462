# ============================================================================
# common/regbank.toml : register bank top settings of both grades
# ============================================================================

patience = 3

[files]
synth = "build/regbank/1_synth.v"
def   = "build/regbank/final.def"
gds   = "build/regbank/final.gds"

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

# The partitions stand in each grade's file, with the runs whose verdicts
# the levels check reads.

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
command = "make sim"
says    = "macro clock rclk had"

# macro port enables: a bank write enable held at 1 under a mask of idle lanes
# changes no output, so only the macro enable checker can see it
[[fault]]
name    = "macro_enable_write_stuck"
patch   = "tests/cases/macro_enable_write_stuck.patch"
command = "make sim"
says    = "macro enable wen_in of bank 0 macro 0 was 1"

# scan outputs: the chains are stitched in the layout, so the RTL's scan
# outputs are 0, and only the scan output checker holds them to it
[[fault]]
name    = "scan_out_top_high"
patch   = "tests/cases/scan_out_top_high.patch"
command = "make scan-out-rtl"
says    = "scan_out[0] of the top was 1"

# the bench with the macro clock and scan output checkers, so that the mutant
# run sees a gate held open or a scan output that is not 0; the design's own
# bench may not bind into the design. The macro enable checker stays out:
# it reads each macro's expected enables from its partition's instance,
# which the top's flattened mutant netlist does not keep, and the
# partitions' own mutant runs carry it
[[extra_bench]]
top      = "regbank_tb"
plusargs = ["+test=workload +seed=1"]
files    = [
  "tb/regbank_tb_random.sv",
  "tb/regbank_model.sv",
  "tb/regbank_tb_program.sv",
  "tb/regbank_tb.sv",
  "tests/bench/regbank_macro_clock_check.sv",
  "tests/bench/regbank_scan_out_check.sv"
]
