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
# Load repair on extracted parasitics
# ===========================================================================

# The global-route estimate leaves out coupling, which made up 37% of the
# extracted load of one long net at sign-off. Sign-off also scales wire
# capacitance by 1.12 at the slow corner, so this repair keeps 15% margin.
global_route -start_incremental
read_extracted 5_eco_route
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
