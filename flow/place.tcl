# ---------------------------------------------------------------------------
# place.tcl  Timing-driven placement and design repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
load_stage 2_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# ===========================================================================
# Global placement
# ===========================================================================

global_placement -timing_driven -density $PLACE_DENSITY

# ===========================================================================
# Scan chains
# ===========================================================================

# Chains are ordered by this first placement, then placement runs again
# with the chain wiring in.
set ::scan_definition [stage_file scan_chains txt]
source [file join $flow_dir scan_stitch.tcl]
global_placement -incremental -timing_driven -density $PLACE_DENSITY

# ===========================================================================
# Spare cells
# ===========================================================================

source [file join $flow_dir spares.tcl]

# ===========================================================================
# Repair and legalization
# ===========================================================================

estimate_parasitics -placement
repair_design

# The core reset gets a tree of its own in place of repair's buffers
source [file join $flow_dir reset_tree.tcl]
build_reset_tree u_core.u_rst_core.u_bypass.u_cell
detailed_placement
improve_placement
check_placement -verbose

# ===========================================================================
# Reports and save
# ===========================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

save_stage 3_place
