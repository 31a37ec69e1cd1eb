# ---------------------------------------------------------------------------
# xrf_chip.toml  Sign-off configuration of the flat chip
# ---------------------------------------------------------------------------

include  = ["signoff/xrf_chip.limits.toml", "signoff/xrf_chip.common.toml", "signoff/xrf_chip.modes.toml"]
design   = "design.json"

[files]
synth = "build/synth/xrf_chip.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"
