# ---------------------------------------------------------------------------
# crossing_windows.tcl  Reset-release and crossing ranges of the final chip
# ---------------------------------------------------------------------------
# For each change that the interface specification (section 3.1) gives a
# window for, this prints the range of receiving clock edges, at the pins and
# relative to the reference edge, inside which the change may or may not be
# seen: every edge at or before MISS surely misses it, every edge at or after
# TAKE surely sees it. scripts/check_crossing_windows.py compares the ranges
# of both corners with the specification's windows.
#
# Method: every clock is redefined with a period of 100 ns and a common
# waveform, with the reference of a reset release as a virtual clock, so
# that a setup-type check (setup, recovery) is made against the receiving
# edge 100 ns after the reference and a hold-type check (hold, removal)
# against the receiving edge at the reference itself. Then
#   TAKE = 100 - worst setup-type slack   (data arrival + setup - capture latency)
#   MISS = worst hold-type slack          (data arrival - hold - capture latency)
# with propagated clocks, no uncertainty, the chip SDC's drivers, loads and
# 5% derates, the functional case values, and parasitics extracted here with
# the corner's capacitance scale (1.12 slow, 0.88 fast, as sign-off).
#
# Environment: WINDOW_CORNER (slow or fast), WINDOW_DIR.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

setting WINDOW_CORNER slow
setting WINDOW_DIR    [file join $PNR_DIR crossing_windows]

switch $WINDOW_CORNER {
    slow    { set libs $lib_files;      set cap_scale 1.12 }
    fast    { set libs $fast_lib_files; set cap_scale 0.88 }
    default { error "WINDOW_CORNER is $WINDOW_CORNER, not slow or fast" }
}
file mkdir $WINDOW_DIR

foreach lib $libs {
    read_liberty $lib
}
read_db [stage_file 6_final odb]

# ===========================================================================
# Constraints
# ===========================================================================

# Drivers, loads, derates and case values are taken from the chip's SDC
# line by line; its clocks and exceptions are not, since the ranges are
# measured without them.
set window_sdc [file join $WINDOW_DIR windows_$WINDOW_CORNER.sdc]
set sdc_out [open $window_sdc w]
set kept [dict create set_driving_cell 0 set_load 0 set_timing_derate 0 set_case_analysis 0]
foreach sdc_file [list $repo_dir/constraints/xrf_chip.sdc] {
    set sdc_in [open $sdc_file r]
    while {[gets $sdc_in line] >= 0} {
        if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate|set_case_analysis)\s} $line -> command]} {
            puts $sdc_out $line
            dict incr kept $command
        }
    }
    close $sdc_in
}
puts $sdc_out "set_case_analysis 0 \[get_ports scan_en\]"
puts $sdc_out "create_clock -name window_ref -period 100"
foreach clock {clk_core clk_sys jtag_tck} {
    puts $sdc_out "create_clock -name $clock -period 100 \[get_ports $clock\]"
}
puts $sdc_out "set_propagated_clock \[get_clocks {clk_core clk_sys jtag_tck}\]"
puts $sdc_out "set_input_delay 0 -clock window_ref \[get_ports {rst_n jtag_trst_n}\]"
close $sdc_out
# A driver, a load, the four derates (early and late, cells and nets) and
# the test_mode case value
dict for {command count} $kept {
    set needed [expr {$command eq "set_timing_derate" ? 4 : 1}]
    if {$count < $needed} {
        error "crossing windows: $count $command lines in the chip SDC, $needed expected"
    }
}
read_sdc $window_sdc

# ===========================================================================
# Parasitics at the corner's scale
# ===========================================================================

extract_parasitics -ext_model_file $rcx_rules
set nominal_spef [file join $WINDOW_DIR nominal_$WINDOW_CORNER.spef]
set scaled_spef  [file join $WINDOW_DIR scaled_$WINDOW_CORNER.spef]
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets [$net getName]
    }
}
write_spef -nets [get_nets $signal_nets] $nominal_spef
set spef_in  [open $nominal_spef r]
set spef_out [open $scaled_spef w]
set scaled 0
while {[gets $spef_in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit_value unit_name]} {
        puts $spef_out [format "*C_UNIT %s %s" [expr {$unit_value * $cap_scale}] $unit_name]
        set scaled 1
        break
    }
    puts $spef_out $line
}
if {!$scaled} {
    error "crossing windows: no *C_UNIT line in $nominal_spef"
}
fcopy $spef_in $spef_out
close $spef_in
close $spef_out
file delete $nominal_spef
read_spef $scaled_spef

# ===========================================================================
# Ranges
# ===========================================================================

# Pins of the cells whose names match a pattern; the names hold brackets,
# which get_pins would read as a pattern
proc cell_pins {pattern pin_name} {
    set pins {}
    foreach cell [get_cells $pattern] {
        set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
        lappend pins [get_pins $name/$pin_name]
    }
    if {[llength $pins] == 0} {
        error "crossing windows: no cell matches $pattern"
    }
    return $pins
}

proc worst_slack {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "crossing windows: no $side path to [llength $to] pins"
    }
    set slacks [lmap path_end $ends {get_property $path_end slack}]
    return [list [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

proc window_range {name from to} {
    lassign [worst_slack $from $to max] late_paths late_slack
    lassign [worst_slack $from $to min] early_paths early_slack
    puts [format "WINDOW %-16s corner=%s endpoints=%d miss=%.3f take=%.3f" \
        $name $::WINDOW_CORNER $late_paths $early_slack [expr {100.0 - $late_slack}]]
}

window_range rst_n_clk_core [get_ports rst_n] \
    [cell_pins u_core.u_rst_core.release_stage* RESET_B]
window_range rst_n_clk_sys [get_ports rst_n] \
    [cell_pins u_core.u_rst_sys.release_stage* RESET_B]
window_range trst_n_tck [get_ports jtag_trst_n] \
    [cell_pins u_core.u_rst_tck.release_stage* RESET_B]
window_range bist_req_core [get_clocks jtag_tck] \
    [cell_pins u_core.u_bist.u_sync_req.sync_meta* D]
window_range refusal_sys [get_clocks clk_core] \
    [cell_pins u_core.u_lane*.u_capture.u_sync_refuse.sync_meta* D]
puts "WINDOW done corner=$WINDOW_CORNER"
