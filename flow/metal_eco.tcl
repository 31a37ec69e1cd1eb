# ---------------------------------------------------------------------------
# metal_eco.tcl  Metal-only fix of the final chip on its spare cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

setting ECO_START  $repo_dir/build/pnr/6_final.odb
setting ECO_PATCH  $repo_dir/build/eco/patch.tcl
setting ECO_STEP   route

read_libraries
read_db $ECO_START
read_sdc [file rootname $ECO_START].sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_propagated_clock [all_clocks]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Every cell is locked for the fix, which may change connections only,
# and gets its own status back before the save
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# ===========================================================================
# Connection changes
# ===========================================================================

# The generated patch calls these. A spare and its tie net are dont-touch,
# so the flag is lifted for the change and set again after it.
set ::eco_nets {}

# The netlist's names have plain brackets, the database escapes those that
# are not a bus index
proc eco_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "metal fix: no [string tolower $kind] $name in the start database"
    }
    return $object
}

proc eco_create_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "metal fix: net $name exists already"
    }
    odb::dbNet_create $::block $name
    lappend ::eco_nets $name
}

proc eco_connect {inst_name pin kind net_name} {
    set inst  [eco_find Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal fix: $inst_name has no pin $pin"
    }
    set net [eco_find Net $net_name]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        lappend ::eco_nets [$old getName]
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $inst_kept
    lappend ::eco_nets $net_name
    puts "metal fix: $inst_name/$pin to $net_name ($kind net)"
}

# The connect step only writes the patched netlist, which is proved equal
# to the new RTL's before any wire is drawn
if {$ECO_STEP eq "connect"} {
    source $ECO_PATCH
    write_verilog -remove_cells $physical_only_cells [stage_file 6_connect v]
    exit
}

global_route -start_incremental
source $ECO_PATCH

# Touched nets lose their wires and are routed again; the rest stay
set ::eco_nets [lsort -unique $::eco_nets]
foreach name $::eco_nets {
    set wire [[eco_find Net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal fix: [llength $::eco_nets] nets to route: [join $::eco_nets { }]"
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route \
    -output_drc           [stage_file 6_final_drc rpt] \
    -bottom_routing_layer [lindex [split $SIGNAL_LAYERS -] 0] \
    -top_routing_layer    [lindex [split $SIGNAL_LAYERS -] 1] \
    -droute_end_iter      64

check_antennas

if {[llength [$block getInsts]] != [dict size $start_status]} {
    error "metal fix: the cell count changed from [dict size $start_status] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}

# ===========================================================================
# Save and stream
# ===========================================================================

save_stage 6_final
write_verilog [stage_file 6_final v]

set gds_def    [stage_file 6_final def]
set gds_prefix [file join $PNR_DIR 6_final]
source [file join $flow_dir gds.tcl]
