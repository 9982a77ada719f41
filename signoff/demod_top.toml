# ============================================================================
# demod_top.toml : sign-off configuration of the top level
# ============================================================================
# Release 1.7: a new base of the top in every layer, built from the RTL as
# it stands (TILE_STALL included), around release 1.5's partition.
include = "signoff/demod_top.common.toml"
design = "designs/demod_top.json"

[files]
synth = "build/demod_top/synth/synth.v"
def = "build/demod_top/eco/final.def"
gds = "build/demod_top/final/final.gds"
