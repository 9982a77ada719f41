# ============================================================================
# demod_top.toml : sign-off configuration of the top level
# ============================================================================
# Both levels are laid out from the RTL as it stands, with no frozen start.
include = "signoff/demod_top.common.toml"
design = "designs/demod_top.json"

[files]
synth = "build/demod_top/synth/synth.v"
def = "build/demod_top/eco/final.def"
gds = "build/demod_top/final/final.gds"
