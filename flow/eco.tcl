# ---------------------------------------------------------------------------
# eco.tcl  Clock balance and scan-mode repair of the routed chip
# ---------------------------------------------------------------------------
# The earlier stages repair against the functional constraints. In scan
# shift and capture every tree takes the one test clock, so paths between
# trees, and scan_en into the scan enables, need hold repair of their own.
# This stage reads the scan constraints alone, balances the core taps and
# the SRAM branches on the extraction, repairs scan-mode setup, hold at both
# corners and the slew and load limits, and reroutes only what changed.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

read_libraries
read_db [stage_file 5_route odb]
read_sdc [file join $repo_dir constraints/xrf_scan.sdc]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_propagated_clock [all_clocks]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 slow

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef [stage_file $name spef]
    read_spef -corner slow [stage_file $name spef]
    read_spef -corner fast [stage_file $name spef]
}

proc route_changes {} {
    detailed_route \
        -output_drc           [stage_file 5_eco_drc rpt] \
        -bottom_routing_layer [lindex [split $::SIGNAL_LAYERS -] 0] \
        -top_routing_layer    [lindex [split $::SIGNAL_LAYERS -] 1] \
        -droute_end_iter      64
    check_antennas
}

# ===========================================================================
# Core tap balance on extracted parasitics
# ===========================================================================

# The clock tree stage pads the trunk's taps and the clock gates on
# placement parasitics, and on the extracted chip the core registers still
# spread over 0.32 to 0.38 ns, above the 0.24 ns target of the 8 ns grade.
# A tap or gate whose earliest register leads the latest core register by
# more than tap_skew_window is made later, as long as its own latest
# register stays within the latest core register.
source [file join [file dirname [info script]] clock_sinks.tcl]

# A tap buffer takes the edge on A and drives X, a clock gate on CLK and GCLK
proc unit_pins {unit} {
    if {[string match sg13g2_slgcp* [[$unit getMaster] getName]]} {
        return {CLK GCLK}
    }
    return {A X}
}

proc tap_range {tap} {
    set values {}
    foreach iterm [clock_sinks [[$tap findITerm [lindex [unit_pins $tap] 1]] getNet]] {
        lappend values [sink_arrival $iterm]
    }
    if {[llength $values] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The size of each early tap's buffer is chosen first, as it moves the edge
# by less than a delay cell; a delay cell follows only where the tap is
# still early by more than the smallest one. Every change is timed on the
# extracted parasitics before it is kept.
proc balance_core_taps {} {
    set block [ord::get_db_block]
    set ranges [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clk_core_tap_r\d+_c\d+$} [$inst getName]]
            && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set range [tap_range $inst]
        if {$range ne {}} {
            dict set ranges $inst $range
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    puts [format "core taps: registers %.3f to %.3f ns on extracted parasitics" $earliest $latest]

    set index 0
    set changed {}
    set floor [expr {$latest - $::tap_skew_window}]
    dict for {tap range} $ranges {
        lassign $range early late
        if {$early >= $floor} {
            continue
        }
        lassign [unit_pins $tap] in_pin out_pin
        set original [[$tap getMaster] getName]
        set best $original
        set best_early $early
        set sizes [expr {$in_pin eq "A" ? $::tap_sizes : {}}]
        foreach master $sizes {
            $tap swapMaster [[ord::get_db] findMaster $master]
            lassign [tap_range $tap] new_early new_late
            if {$new_late <= $latest && $new_early > $best_early} {
                set best $master
                set best_early $new_early
            }
        }
        $tap swapMaster [[ord::get_db] findMaster $best]
        lassign [tap_range $tap] early late
        if {$best ne $original} {
            lappend changed [[$tap findITerm $in_pin] getNet] [[$tap findITerm $out_pin] getNet]
        }

        # A delay cell stays only if it brings the tap later without
        # passing the latest register
        if {$early < $floor} {
            foreach {delay master} [lreverse $::tap_delay_cells] {
                set input [$tap findITerm $in_pin]
                set upstream [$input getNet]
                set name [$tap getName]_extracted_delay_[incr index]
                while {[$block findInst $name] ne "NULL"} {
                    set name [$tap getName]_extracted_delay_[incr index]
                }
                set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                set net [odb::dbNet_create $block ${name}_net]
                $net setSigType CLOCK
                lassign [$tap getLocation] x y
                $delay_inst setLocation $x [expr {$y + [[$tap getMaster] getHeight]}]
                $delay_inst setPlacementStatus PLACED
                [$delay_inst findITerm A] connect $upstream
                [$delay_inst findITerm X] connect $net
                $input disconnect
                $input connect $net
                lassign [tap_range $tap] new_early new_late
                if {$new_late <= $latest && $new_early > $early} {
                    set early $new_early
                    set late $new_late
                    lappend changed $upstream $net
                    break
                }
                $input disconnect
                $input connect $upstream
                odb::dbInst_destroy $delay_inst
                odb::dbNet_destroy $net
            }
        }
        puts [format "core tap %s: %s, registers %.3f to %.3f ns" [$tap getName] [[$tap getMaster] getName] $early $late]
    }
    return $changed
}

# In the test modes the TAP's registers take clk_scan through the TCK
# multiplexer, on a branch of their own beside the core spine, and sign-off
# holds every register at a port within the scan uncertainty (1.2 ns) of
# the mean arrival. The core taps end later once balanced, which left the
# TAP 1.26 ns early, so delay cells go ahead of that branch until the TAP's
# registers lie within tck_test_window of the core registers' mean.
set tck_test_window 0.40

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc balance_tck_test_leg {} {
    set block [ord::get_db_block]
    set branch [$block findInst clk_core_tck_branch]
    set mux [$block findInst u_core.u_clk_tck_mux.u_mux]
    if {$branch eq "NULL" || $mux eq "NULL"} {
        error "TCK test leg: no clk_core_tck_branch or TCK multiplexer"
    }
    set core {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_core_tap_r\d+_c\d+$} [$inst getName]]} {
            foreach iterm [clock_sinks [[$inst findITerm X] getNet]] {
                lappend core [sink_arrival $iterm]
            }
        }
    }
    set tap_sinks [clock_sinks [[$mux findITerm X] getNet]]
    set changed {}
    for {set round 1} {$round <= 4} {incr round} {
        set core_mean [mean $core]
        set tap_mean [mean [lmap iterm $tap_sinks {sink_arrival $iterm}]]
        set gap [expr {$core_mean - $tap_mean}]
        puts [format "TCK test leg: TAP registers %.3f ns, core registers %.3f ns" $tap_mean $core_mean]
        set cell {}
        foreach {master delay} $::tap_delay_cells {
            if {$delay <= $gap - $::tck_test_window / 2.0} {
                set cell $master
                break
            }
        }
        if {$gap <= $::tck_test_window || $cell eq {}} {
            break
        }
        set input [$branch findITerm A]
        set upstream [$input getNet]
        set index $round
        while {[$block findInst clk_core_tck_branch_delay_$index] ne "NULL"} {
            incr index
        }
        set name clk_core_tck_branch_delay_$index
        set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        lassign [$branch getLocation] x y
        $delay_inst setLocation $x [expr {$y + $round * [[$branch getMaster] getHeight]}]
        $delay_inst setPlacementStatus PLACED
        [$delay_inst findITerm A] connect $upstream
        [$delay_inst findITerm X] connect $net
        $input disconnect
        $input connect $net
        lappend changed $upstream $net
    }
    return $changed
}

proc destroy_wires {nets} {
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ===========================================================================
# Load repair on extracted parasitics
# ===========================================================================

# The global-route estimate leaves out coupling, which made up 37% of the
# extracted load of one long net at sign-off. Sign-off also scales wire
# capacitance by 1.12 at the slow corner, so this repair keeps 15% margin.
global_route -start_incremental
read_extracted 5_eco_route
destroy_wires [balance_core_taps]
destroy_wires [balance_tck_test_leg]

# The taps move the slice registers, so the SRAM branches follow them
source [file join $flow_dir sram_lead.tcl]
destroy_wires [trim_sram_branches {}]
repair_design -cap_margin 15 -slew_margin 15

# The functional stages never time scan_en into the scan-out multiplexers,
# whose buffer tree the load repair deepens, so setup of the scan modes is
# repaired here. The clock tree is left as it is.
repair_timing -setup -setup_margin $SCAN_SETUP_MARGIN -skip_last_gasp

# ===========================================================================
# Hold repair on global-route parasitics
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -min
repair_design -cap_margin 10 -slew_margin 10
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental
route_changes

# ===========================================================================
# Second round on the rerouted chip
# ===========================================================================

# Hold repair resizes drivers without looking at their extracted load, and
# it put a delay cell on a 1.1 mm net. This round repairs the loads of the
# rerouted chip on its extraction, then hold on the same parasitics.
global_route -start_incremental
read_extracted 5_eco_first
destroy_wires [balance_core_taps]
destroy_wires [trim_sram_branches {}]
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin $SCAN_SETUP_MARGIN -skip_last_gasp
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_design -cap_margin 15 -slew_margin 15
detailed_placement
global_route -end_incremental
route_changes

# ===========================================================================
# Clock balance on the rerouted chip
# ===========================================================================

# The delay cells and sizes above were timed with their new nets unrouted,
# so the taps and the SRAM branches are measured once more on the
# extraction and trimmed where they moved.
global_route -start_incremental
read_extracted 5_eco_clock
destroy_wires [concat [balance_core_taps] [trim_sram_branches {}] [balance_tck_test_leg]]
detailed_placement
global_route -end_incremental
route_changes

# ===========================================================================
# Loads and slack after the ECO
# ===========================================================================

read_extracted 5_eco
report_check_types -max_capacitance -max_slew -max_fanout -violators
report_worst_slack -min
report_worst_slack -max

save_stage 5_eco
