# ============================================================================
# demod_top_fft_late.toml : sign-off of the FFT_LATE metal-only ECO trial
# ============================================================================
include = "signoff/demod_top.common.toml"
name = "demod_top_fft_late"
design = "build/trial/design.json"

[files]
synth = "build/trial/synth/synth.v"
def = "build/trial/layout/final.def"
gds = "build/trial/final.gds"

# ----------------------------------------------------------------------------
# Base layers of the release
# ----------------------------------------------------------------------------
[frozen]
start = "build/demod_top/eco/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports"]
except = ["spare_*_sdfrbpq_1_2"]
reason = "a metal-only change on the release's routed top: spare cells take the new logic, and only wires and vias change; a spare flip-flop taken as a register is renamed after that register, which equivalence pairs registers by, and stays the same cell in the same place"
