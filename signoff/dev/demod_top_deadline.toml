# ============================================================================
# demod_top_deadline.toml : top sign-off with the slot deadline bench added
# ============================================================================
include = "signoff/demod_top.toml"

# ----------------------------------------------------------------------------
# Slot deadline with symbol 3 late by 3,000 cycles or early by 420
# ----------------------------------------------------------------------------
[[extra_bench]]
top = "deadline_tb"
files = ["tests/deadline_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late", "+test=early"]
