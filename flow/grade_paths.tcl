# ---------------------------------------------------------------------------
# grade_paths.tcl  Failing setup paths of the final layout at a core period
# ---------------------------------------------------------------------------
# Environment: CORE_PERIOD_NS, PATHS_SPEF (slow-corner parasitics of the
# final layout), PATHS_MODE, PATHS_SDC (the mode's constraint files),
# PATHS_OUT (report file), PATHS_SLACK_MAX (paths reported up to this slack).

source [file join [file dirname [info script]] settings.tcl]

setting PATHS_SPEF {}
setting PATHS_MODE func
setting PATHS_SDC  {}
setting PATHS_OUT  {}
setting PATHS_SLACK_MAX 1.0

if {$PATHS_SPEF eq "" || $PATHS_OUT eq "" || [llength $PATHS_SDC] == 0} {
    error "PATHS_SPEF, PATHS_SDC and PATHS_OUT must be set"
}
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS must be set"
}

# ===========================================================================
# Slow corner with extracted parasitics
# ===========================================================================

# The layout comes as DEF, which both timers read
foreach lef $lef_files {
    read_lef $lef
}
# The kit's views, the ones that sign-off and the flow read
foreach lib $lib_files {
    read_liberty $lib
}
read_def [stage_file 6_final def]
read_spef $PATHS_SPEF
foreach sdc_file $PATHS_SDC {
    read_sdc [file join $repo_dir $sdc_file]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ===========================================================================
# Every endpoint below the slack bound, worst path each
# ===========================================================================

# Endpoints that pass by little are reported too, so that every class shows
# how close it is

set failing [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
puts [format "PATHS mode %s period %s ns setup %.3f ns tns %.3f ns failing %d" $PATHS_MODE \
    $::env(CORE_PERIOD_NS) [worst_slack -max] [total_negative_slack -max] $failing]

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $PATHS_SLACK_MAX \
    -format full_clock_expanded -fields {input_pin} -digits 4 > $PATHS_OUT
