# ============================================================================
# demod_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/demod_top.frozen.toml"
design = "designs/demod_top.json"

[files]
synth = "build/demod_top/metal/synth/synth.v"
def = "build/demod_top/metal/layout/final.def"
gds = "build/demod_top/final/final.gds"
