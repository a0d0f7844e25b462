# ============================================================================
# regbank_decoder_1200.toml : decoder partition, 1.2 GHz grade
# ============================================================================

include = ["signoff/regbank_decoder_1200.limits.toml", "signoff/common/regbank_decoder.toml"]
design  = "designs/regbank_decoder_1200.json"

# ============================================================================
# Modes
# ============================================================================

# One constraints file, which reads SIGNOFF_MODE and the grade's period.
[[mode]]
name = "func"
sdc  = ["constraints/regbank_decoder.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/regbank_decoder.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

# ============================================================================
# Port budgets
# ============================================================================

# In ns of the 0.8333 ns cycle in both modes. A minimum delay is the
# earliest arrival that the flat hold check allows (doc/budgets.rst).
[[timing.port]]
name      = "issue_*"
input_ns  = [0, 0.4166]
output_ns = [0, 0.4166]

[[timing.port]]
name      = "fill_*"
input_ns  = [0, 0.4166]
output_ns = [0, 0.4166]

[[timing.port]]
name      = "scan_*"
input_ns  = [0, 0.4166]
output_ns = [0, 0.4166]

[[timing.port]]
name      = "debug_*"
input_ns  = [0, 0.4166]
output_ns = [0, 0.4166]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0, 0.4166]

[[timing.port]]
name     = "warp_base*"
input_ns = [0, 0.4166]

[[timing.port]]
name     = "issue_hold"
input_ns = [0, 0.4166]

[[timing.port]]
name      = "conflict_*"
output_ns = [0, 0.4166]

[[timing.port]]
name      = "bcast_out*"
output_ns = [0, 0.6733]

[[timing.port]]
name     = "ret_ctrl*"
input_ns = [0.17, 0.62]

[[timing.port]]
name     = "chain_in*"
input_ns = [0.075, 0.7033]
