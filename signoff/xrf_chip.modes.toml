# ---------------------------------------------------------------------------
# xrf_chip.modes.toml  Modes of the 100 MHz chip
# ---------------------------------------------------------------------------

# The constraints take the core period from CORE_PERIOD_NS, 10 ns for the chip.
# The scan modes do not read it.

[[mode]]
name = "func"
sdc  = ["constraints/xrf_chip.sdc", "constraints/xrf_func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "bist"
sdc  = ["constraints/xrf_chip.sdc", "constraints/xrf_bist.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/xrf_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/xrf_scan.sdc", "constraints/xrf_capture.sdc"]
