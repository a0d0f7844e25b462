# ============================================================================
# regbank_slice.toml : lane-slice partition, 1.0667 GHz grade
# ============================================================================

include = ["signoff/regbank_slice.limits.toml", "signoff/common/regbank_slice.toml"]
design  = "designs/regbank_slice.json"

# ============================================================================
# Modes
# ============================================================================

# One constraints file, which reads SIGNOFF_MODE and the grade's period.
[[mode]]
name = "func"
sdc  = ["constraints/regbank_slice.sdc"]
vars = { CORE_CLK_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/regbank_slice.sdc"]
vars = { CORE_CLK_PERIOD = "937.5" }

# ============================================================================
# Port budgets
# ============================================================================

# In ns of the 0.9375 ns cycle in both modes. A minimum delay is the
# earliest arrival that the flat hold check allows (doc/budgets.rst).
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
input_ns = [0.033, 0.505]

[[timing.port]]
name     = "ret_in_*"
input_ns = [0.038, 0.495]

[[timing.port]]
name      = "chain_out*"
output_ns = [0, 0.43]
