# ============================================================================
# demod_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/demod_top.common.toml"
design = "designs/demod_top.json"

[files]
synth = "build/demod_top/synth/synth.v"
def = "build/demod_top/eco/final.def"
gds = "build/demod_top/final/final.gds"
