# ---------------------------------------------------------------------------
# eco.tcl  Hold and load repair of the routed chip in scan mode
# ---------------------------------------------------------------------------
# The earlier stages repair against the functional constraints. In scan
# shift and capture every tree takes the one test clock, so paths between
# trees, and scan_en into the scan enables, need hold repair of their own.
# This stage reads the scan constraints alone, repairs hold at both corners
# and the slew and load limits, and reroutes only what changed.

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

# The clock tree stage pads the trunk's taps on placement parasitics. On
# the extracted chip one tap's registers still led the latest core register
# by 0.32 ns, above the 0.30 ns skew target, once the spare cells were in.
# A tap whose earliest register leads the latest by more than
# tap_skew_window gets the smallest delay cell that closes the gap, if its
# own latest register stays within the latest core register.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbp* $master] && $pin eq "CLK"} {
                lappend sinks $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc sink_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc balance_core_taps {} {
    set block [ord::get_db_block]
    set ranges [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clk_core_tap_r\d+_c\d+$} [$inst getName]]} {
            continue
        }
        set values {}
        foreach iterm [clock_sinks [[$inst findITerm X] getNet]] {
            lappend values [sink_arrival $iterm]
        }
        if {[llength $values] > 0} {
            dict set ranges $inst [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    puts [format "core taps: registers %.3f to %.3f ns on extracted parasitics" $earliest $latest]

    set index 0
    dict for {tap range} $ranges {
        lassign $range early late
        set need [expr {$latest - $early - $::tap_skew_window}]
        if {$need <= 0} {
            continue
        }
        set cell {}
        foreach {delay master} [lreverse $::tap_delay_cells] {
            if {$delay >= $need && $late + $delay <= $latest} {
                set cell [list $delay $master]
                break
            }
        }
        if {$cell eq {}} {
            puts [format "core tap %s: %.3f ns short, and no delay cell fits" [$tap getName] $need]
            continue
        }
        lassign $cell delay master
        set input [$tap findITerm A]
        set upstream [$input getNet]
        set name [$tap getName]_extracted_delay_[incr index]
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
        foreach changed [list $upstream $net] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        puts [format "core tap %s: registers %.3f to %.3f ns, %s (%.2f ns) ahead of it" \
            [$tap getName] $early $late $master $delay]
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
balance_core_taps
repair_design -cap_margin 15 -slew_margin 15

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
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_design -cap_margin 15 -slew_margin 15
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
