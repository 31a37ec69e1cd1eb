# ---------------------------------------------------------------------------
# xrf_chip_125.toml  Sign-off configuration of the 125 MHz grade
# ---------------------------------------------------------------------------

# The grade is the chip's own layout judged at a core clock of 8 ns. Its
# design description differs from the chip's only in that period, which
# the testbench takes as its core clock.
include  = ["signoff/xrf_chip_125.limits.toml", "signoff/xrf_chip.common.toml", "signoff/xrf_chip_125.modes.toml"]
design   = "design_125.json"

[files]
synth = "build/synth/xrf_chip.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"
