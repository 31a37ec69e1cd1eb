# ---------------------------------------------------------------------------
# xrf_chip.common.toml  Sign-off settings shared by the chip and its fixes
# ---------------------------------------------------------------------------

patience = 4

[decks]
extra_rules = false

# The stock list has no pad or bond pad views; the layout is built from
# these same platform files.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[power]
workload = "test=workload"

# ===========================================================================
# Cell, pad and SRAM views by corner
# ===========================================================================

# The standard cells are timed with the kit's own views, the release that
# the layout flow repairs against, in place of the platform's older copy.
[[corner]]
name      = "slow_1p08V_125C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SRAM's views come with its macro entry, so they are not repeated under
# extra_lib. It has no view at -40 C, and its -55 C view serves the fast corner.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib  = { "slow_1p08V_125C" = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", "typ_1p20V_25C" = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", "fast_1p32V_m40C" = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ===========================================================================
# Tester budgets
# ===========================================================================

[[timing.port]]
name     = ["lane*", "enc_*", "spi_sclk", "spi_cs_n", "spi_mosi", "jtag_tms", "jtag_tdi", "scan_en"]
modes    = ["shift", "capture"]
input_ns = [2.0, 10.0]

# The tester releases rst_n at one fixed time, 10 ns after the clock edge,
# so that recovery and removal are both timed in the scan modes.
[[timing.port]]
name     = ["rst_n"]
modes    = ["shift", "capture"]
input_ns = [10.0, 10.0]

[[timing.port]]
name      = ["out_data*", "out_valid", "out_frame", "spi_miso", "jtag_tdo"]
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]

# ===========================================================================
# Output pads
# ===========================================================================

[[timing.macro_pin]]
name   = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_frame/pad", "u_pad_out_clk/pad",
          "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "the 5 pF board load lies above the 16 mA pad's Liberty limit but inside its delay tables"

# ===========================================================================
# Crossings
# ===========================================================================

# Test modes first, since the reset bypass and the single scan clock change
# what each reset reaches
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "the synchronizers are bypassed, so rst_n reaches every reset pin directly, and the scan constraints time its release 10 ns after a clk_scan edge for recovery and removal"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "jtag_trst_n"]
modes  = ["func", "bist"]
reason = "each reset asserts at once and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "set before a test starts and held for all of it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane*.u_capture.u_fifo.wr_gray", "u_core.u_lane*.u_capture.u_fifo.rd_gray",
          "u_core.u_encoder.u_fifo.wr_gray", "u_core.u_encoder.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.run", "u_core.u_spi.flush_toggle", "u_core.u_spi.clear_toggle",
          "u_core.u_spi.config_req", "u_core.u_spi.snapshot_req"]
reason = "CONTROL levels and toggles, and the configuration and snapshot requests, into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.config_ack", "u_core.u_spi.snapshot_ack", "u_core.u_bist.refuse",
          "u_core.u_bist.zeroing", "u_core.u_bist.bist_active", "u_core.u_encoder.enc_gap",
          "u_core.u_rotation.map_done", "u_core.u_rotation.line_active", "u_core.u_rotation.scan_idle"]
reason = "handshake acknowledges, the lanes' refuse level and the status flags, into the sys domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.bist_req", "u_core.u_bist.bist_ack"]
reason = "the four-phase BIST request and acknowledge between the TCK and core domains"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_lane*.u_capture.u_fifo.storage*", "u_core.u_encoder.u_fifo.storage*"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.reg_inv_pitch", "u_core.u_spi.reg_origin", "u_core.u_spi.reg_pixels",
          "u_core.u_spi.reg_lines", "u_core.u_spi.reg_enc_latency", "u_core.u_spi.reg_span",
          "u_core.u_spi.reg_enc_interval"]
reason = "the configuration registers stand still while a request is pending, and the core copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.config_taken"]
reason = "set with the acknowledge and stable while it is high; the sys side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.hold_*"]
reason = "the held core counters are copied into the sys domain only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bist.bist_pass", "u_core.u_bist.bist_refused"]
reason = "the BIST result is loaded only with the acknowledge and has no reset outside test mode, so it holds until the TAP has copied it on the synchronized acknowledge; the next load needs a new request"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
