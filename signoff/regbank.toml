# ============================================================================
# regbank.toml : register bank top, 1.0667 GHz grade
# ============================================================================

include = ["signoff/regbank.limits.toml", "signoff/common/regbank.toml"]
design  = "designs/regbank.json"

# ============================================================================
# Modes
# ============================================================================

# One constraints file, which reads SIGNOFF_MODE and the grade's period.
[[mode]]
name = "func"
sdc  = ["constraints/regbank.sdc"]
vars = { CORE_CLK_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/regbank.sdc"]
vars = { CORE_CLK_PERIOD = "937.5" }

# ============================================================================
# Partitions
# ============================================================================

# Each partition is placed and routed by its abstract as the top copies it
# (flow/top/abstract.py), with its M3 obstructions cut back to the outline.
# Its views serve both grades, and the levels check reads the partitions'
# runs at this grade, which it names, since runs of both grades stand under
# build/signoff.
[[macro]]
name   = "regbank_decoder"
lef    = "build/regbank/abstracts/regbank_decoder.lef"
gds    = "build/regbank_decoder/final.gds"
report = "build/signoff/regbank_decoder/report.json"

[macro.lib]
slow    = "build/regbank_decoder/views/routed/regbank_decoder_slow.lib"
typical = "build/regbank_decoder/views/routed/regbank_decoder_typical.lib"
fast    = "build/regbank_decoder/views/routed/regbank_decoder_fast.lib"

[[macro]]
name   = "regbank_slice"
lef    = "build/regbank/abstracts/regbank_slice.lef"
gds    = "build/regbank_slice/final.gds"
report = "build/signoff/regbank_slice/report.json"

[macro.lib]
slow    = "build/regbank_slice/views/routed/regbank_slice_slow.lib"
typical = "build/regbank_slice/views/routed/regbank_slice_typical.lib"
fast    = "build/regbank_slice/views/routed/regbank_slice_fast.lib"
