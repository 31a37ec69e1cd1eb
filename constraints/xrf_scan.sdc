# ---------------------------------------------------------------------------
# xrf_scan.sdc  Scan clock, tester budgets and resets
# ---------------------------------------------------------------------------

# ===========================================================================
# Mode
# ===========================================================================

# Scan test holds test_mode high, so the clock muxes put the sys and TCK trees
# on clk_core and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# The SRAMs are not scanned and stay on their functional ports
set srams        [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]
set bist_selects [get_pins -of_objects $srams -filter "name =~ *_BIST_EN"]
set_case_analysis 0 $bist_selects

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
# Clock
# ===========================================================================

create_clock -name clk_scan -period 40.0 [get_ports clk_core]

# The output pad forwards clk_scan in scan test
create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ===========================================================================
# Tester ports (clk_scan)
# ===========================================================================

# The tester changes inputs from 2 ns to 10 ns after an edge at the clk_core
# pin, which keeps the hold window of the operating inputs, and strobes outputs
# 10 ns before the next edge, which leaves 30 ns for the scan-out mux and a
# 16 mA pad into 5 pF. Scan-in shares lane*_data[1:0] and scan-out shares
# out_data[7:0].
set test_inputs  [get_ports {lane*_data[*] lane*_valid enc_data[*] enc_valid spi_sclk spi_cs_n spi_mosi jtag_tms jtag_tdi scan_en}]
set test_outputs [get_ports {out_data[*] out_valid out_frame spi_miso jtag_tdo}]

set_input_delay  -clock clk_scan -max 10.0 $test_inputs
set_input_delay  -clock clk_scan -min  2.0 $test_inputs
set_output_delay -clock clk_scan -max 10.0 $test_outputs
set_output_delay -clock clk_scan -min  0.0 $test_outputs

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# The tester releases rst_n 10 ns after an edge at the clk_core pin, as it
# changes its other inputs. With the synchronizers bypassed rst_n drives
# every register's reset pin, so recovery and removal are timed against
# clk_scan.
set_input_delay  -clock clk_scan -max 10.0 [get_ports rst_n]
set_input_delay  -clock clk_scan -min 10.0 [get_ports rst_n]

# jtag_trst_n needs no bound here. In test mode rst_n takes its place at the
# TCK reset synchronizer, and case analysis stops jtag_trst_n at that
# multiplexer.
