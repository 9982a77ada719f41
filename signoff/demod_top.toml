# ============================================================================
# demod_top.toml : sign-off configuration of the top level
# ============================================================================
# Release 1.6: the top is release 1.5's routed base with the TILE_STALL
# change made in metal alone (make metal). demod_top.frozen.toml, which the
# metal stage writes and compares, holds the frozen start and the spares
# that the change renames.
include = "signoff/demod_top.frozen.toml"
design = "designs/demod_top.json"

[files]
synth = "build/demod_top/metal/synth/synth.v"
def = "build/demod_top/metal/layout/final.def"
gds = "build/demod_top/final/final.gds"
