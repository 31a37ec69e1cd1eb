# ---------------------------------------------------------------------------
# xrf_chip_eco_125.toml  The first metal fix judged as the 125 MHz grade
# ---------------------------------------------------------------------------

# A die of either revision can be sorted into either grade, so the fix is
# judged at 8 ns as well, with the same frozen table and goals.
include  = ["signoff/xrf_chip_125.limits.toml", "signoff/xrf_chip.common.toml", "signoff/xrf_chip_125.modes.toml"]
design   = "build/eco/src/design_125.json"

# The fix's own netlist, layout and the synthesis of its patched RTL
[files]
synth = "build/eco/synth/xrf_chip.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# Only metal and via shapes may change: the cells, their places and the
# fill cells stay those of the released chip.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only fix keeps every mask below the first metal and the chip's pins"

# ===========================================================================
# Targets of the fix
# ===========================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
