# ---------------------------------------------------------------------------
# xrf_chip.sdc  Operating clocks, port budgets and crossings
# ---------------------------------------------------------------------------

# ===========================================================================
# Core period
# ===========================================================================

# The same die is timed as the 100 MHz chip and as its 125 MHz grade. Runs
# of the grade set CORE_PERIOD_NS to 8.0; every other run reads 10 ns. The
# core clock, the forwarded clock and every bound of one core period below
# follow it.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 10.0
}

# ===========================================================================
# Mode
# ===========================================================================

# Operation holds test_mode low, so the clock muxes put the sys and TCK trees
# on their own pads and the reset synchronizers stay in the reset paths
set_case_analysis 0 [get_ports test_mode]

# ===========================================================================
# Board
# ===========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         5.0                            [all_outputs]

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sys  -period 20.0 [get_ports clk_sys]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 1 [get_ports out_clk]

# Setup uncertainty is 3% of the period, rounded to the picosecond
set core_uncertainty [expr {round(30.0 * $core_period) / 1000.0}]
set_clock_uncertainty -setup $core_uncertainty [get_clocks {clk_core out_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core out_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks clk_sys]
set_clock_uncertainty -hold  0.05 [get_clocks clk_sys]
set_clock_uncertainty -setup 1.50 [get_clocks jtag_tck]
set_clock_uncertainty -hold  0.05 [get_clocks jtag_tck]

# ===========================================================================
# Lane, encoder and SPI ports (clk_sys)
# ===========================================================================

# Every port sits behind a pad, so its budget counts from the clock's edge at
# the clock pin, as the port tables give it.
set sys_inputs [get_ports {lane*_data[*] lane*_valid enc_data[*] enc_valid spi_sclk spi_cs_n spi_mosi}]

set_input_delay  -clock clk_sys -max  9.0 $sys_inputs
set_input_delay  -clock clk_sys -min  2.0 $sys_inputs
set_output_delay -clock clk_sys -max 10.0 [get_ports spi_miso]
set_output_delay -clock clk_sys -min  0.0 [get_ports spi_miso]

# ===========================================================================
# Output stream (out_clk)
# ===========================================================================

set out_bus [get_ports {out_data[*] out_valid out_frame}]

set_output_delay -clock out_clk -max 4.0 $out_bus
set_output_delay -clock out_clk -min 0.0 $out_bus

# ===========================================================================
# TAP (jtag_tck)
# ===========================================================================

set_input_delay  -clock jtag_tck -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  -clock jtag_tck -min  0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 22.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min  0.0 [get_ports jtag_tdo]

# ===========================================================================
# Scan enable (clk_core)
# ===========================================================================

# The operating modes hold scan_en low. Layout reads this file with scan_en
# free and timed against clk_core, so that the shift paths get hold repair and
# the enable tree is built for a clock four times faster than the scan clock.
set_input_delay  -clock clk_core -max 5.0 [get_ports scan_en]
set_input_delay  -clock clk_core -min 2.0 [get_ports scan_en]

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# rst_n is bounded to one core period and its removal check dropped, because
# it reaches only the two stages of the core and sys reset synchronizers and
# the second stage resolves a release near an edge. The bound lets an
# assertion clear both stages within a cycle.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]

# jtag_trst_n is bounded and its removal check dropped in the same way,
# because it reaches only the two stages of the TCK reset synchronizer.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold                      -from [get_ports jtag_trst_n]

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# clk_sys and clk_core are unrelated, so every path between them is a
# crossing, bounded to the core period with its hold check dropped. The bound
# lets a Gray pointer move by one code per destination cycle and a held word
# settle before its qualifier leaves the synchronizer. Besides the
# synchronizers and the qualified words, the pair takes in the lockup latches
# where a scan chain passes from the sys tree to the core tree, which carry
# data only in shift.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_sys]  -to [get_clocks clk_core]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_false_path -hold                      -from [get_clocks clk_sys]  -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks clk_sys]

# jtag_tck and clk_core are unrelated and meet only at the BIST handshake,
# so its request, acknowledge and result are bounded to the core period with
# hold dropped, as above.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck]
set_false_path -hold                      -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks jtag_tck]

# jtag_tck and clk_sys meet only on scan chain 0, which carries data only in
# shift, so its two crossings are bounded by the sys period with hold dropped
# like those of the other unrelated pairs. The chain enters on a lane pin,
# passes the TAP's registers and goes on into sys registers.
set_max_delay  20.0 -ignore_clock_latency -from [get_clocks clk_sys]  -to [get_clocks jtag_tck]
set_max_delay  20.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_sys]
set_false_path -hold                      -from [get_clocks clk_sys]  -to [get_clocks jtag_tck]
set_false_path -hold                      -from [get_clocks jtag_tck] -to [get_clocks clk_sys]
