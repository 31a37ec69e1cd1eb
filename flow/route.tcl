# ---------------------------------------------------------------------------
# route.tcl  Global route, antenna repair and detailed route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
load_stage 4_cts

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# ===========================================================================
# Global route and antenna repair
# ===========================================================================

# Lower layers get less capacity: it keeps Metal2 clear at the pins and
# shortens detailed routing.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file [stage_file 5_route_congestion rpt]

# The lane refusal crosses the chip to four synchronizers and must reach
# them within the window of the interface specification (section 3.1). The
# fix stage holds its data path to 1.3 ns on the extraction; this repair
# aims at 1.2 ns on the global routes, while buffers can still be placed.
set_max_delay 1.2 -ignore_clock_latency -from [get_cells u_core.u_bist.refuse*] \
    -to [get_pins u_core.u_lane*.u_capture.u_sync_refuse.sync_meta*/D]

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement

# The SRAM branches are trimmed again on routed wire lengths
source [file join $flow_dir sram_lead.tcl]
estimate_parasitics -global_routing
trim_sram_branches {estimate_parasitics -global_routing}
detailed_placement

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_antennas

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route \
    -output_drc           [stage_file 5_route_drc rpt] \
    -bottom_routing_layer [lindex [split $SIGNAL_LAYERS -] 0] \
    -top_routing_layer    [lindex [split $SIGNAL_LAYERS -] 1] \
    -droute_end_iter      64

check_antennas

# ===========================================================================
# Reports and save
# ===========================================================================

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_route
