# ---------------------------------------------------------------------------
# fix.tcl  Functional setup and hold repair on the extracted chip
# ---------------------------------------------------------------------------
# The ECO stage balances the clock taps on the extraction in scan mode, and
# those moves reach the functional paths after their last repair: the taps
# of the output registers and of out_clk drift apart, and a few setup paths
# at 8 ns lose their margin. This stage reads the functional constraints
# at the flow's period, repairs setup and hold on the extracted parasitics
# without touching the clock tree, and reroutes only what changed.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

read_libraries
read_db [stage_file 5_eco odb]
foreach sdc_file $SDC_FILES {
    read_sdc $sdc_file
}
source $rc_script
set_dont_use $dont_use_cells

# The lane refusal must reach every lane's synchronizer within 3.5 ns of
# the core edge at the pins, clock insertion included (interface
# specification, section 3.1). The constraints bound that crossing by one
# core period of data path alone, and at 8 ns the core tree comes late
# enough that the window was missed by 0.12 ns with 1.7 ns of data path.
# This repair aims the data path at 1.3 ns. Sign-off does not see this
# bound; the crossing-window check measures the result.
set_max_delay 1.3 -ignore_clock_latency -from [get_cells u_core.u_bist.refuse*] \
    -to [get_pins u_core.u_lane*.u_capture.u_sync_refuse.sync_meta*/D]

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

# ===========================================================================
# Repair
# ===========================================================================

global_route -start_incremental

read_extracted 5_fix_start
report_worst_slack -max
report_worst_slack -min

# ===========================================================================
# BIST request delay
# ===========================================================================

# The BIST request may reach the core no earlier than 1 ns before the TCK
# edge that sets it (interface specification, section 3.1). The core tree
# comes later than the TAP's, and with the data path that repair leaves the
# request was seen 1.02 ns early at the slow corner. A delay cell ahead of
# the core's synchronizer moves both sides of the range later by about
# 0.6 ns (slow) and 0.3 ns (fast), inside the 2.5 ns that the window allows
# after the edge. The constraints time this crossing for its maximum only,
# so repair would not add the delay itself.
set block [ord::get_db_block]
set request_sync [sta::sta_to_db_inst [get_cells u_core.u_bist.u_sync_req.sync_meta*]]
set request_pin [$request_sync findITerm D]
set request_net [$request_pin getNet]
set request_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] bist_request_delay]
set request_delay_net [odb::dbNet_create $block bist_request_delay_net]
lassign [$request_sync getLocation] x y
$request_delay setLocation $x [expr {$y + [[$request_sync getMaster] getHeight]}]
$request_delay setPlacementStatus PLACED
[$request_delay findITerm A] connect $request_net
[$request_delay findITerm X] connect $request_delay_net
$request_pin disconnect
$request_pin connect $request_delay_net
if {[$request_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$request_net getWire]
}

# ===========================================================================
# SPI output register
# ===========================================================================

# The register that drives spi_miso sits alone on a sys tap next to its pad,
# and the tap balance pads it as late as the latest sys registers. Where the
# output misses its margin, delay cells of that tap are taken out as long as
# the register stays no earlier than the earliest other sys register, so the
# clk_sys skew does not grow.
source [file join $flow_dir sram_lead.tcl]
source [file join $flow_dir clock_sinks.tcl]

proc port_setup_slack {port} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc tap_of_register {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        if {[regexp {^clk_sys_tap_r\d+_c\d+$} [$cell getName]]} {
            return $cell
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

set block [ord::get_db_block]
set miso_register [sta::sta_to_db_inst [get_cells u_core.u_spi.spi_miso*]]
set miso_tap [tap_of_register $miso_register]
set miso_clock [get_pins [get_full_name [get_cells u_core.u_spi.spi_miso*]]/CLK]
if {$miso_tap ne {}} {
    set others {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_sys_tap_r\d+_c\d+$} [$inst getName]] && $inst ne $miso_tap} {
            foreach iterm [clock_sinks [[$inst findITerm X] getNet]] {
                lappend others [sink_arrival $iterm]
            }
        }
    }
    set earliest [tcl::mathfunc::min {*}$others]
    while {[port_setup_slack spi_miso] < $SETUP_MARGIN && [own_delay_ahead $miso_tap]} {
        set delay_cell [[[[$miso_tap findITerm A] getNet] getFirstOutput] getInst]
        set step [expr {[get_property [get_pins [$miso_tap getName]/A] arrival_max_rise]
                        - [get_property [get_pins [$delay_cell getName]/A] arrival_max_rise]}]
        if {[get_property $miso_clock arrival_max_rise] - $step < $earliest} {
            break
        }
        set delay_name [$delay_cell getName]
        set upstream [remove_branch_delay $miso_tap]
        if {[$upstream getWire] ne "NULL"} {
            odb::dbWire_destroy [$upstream getWire]
        }
        puts [format "spi_miso tap %s: removed %s, %.3f ns earlier, output slack %.3f ns" \
            [$miso_tap getName] $delay_name $step [port_setup_slack spi_miso]]
    }
}

repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN -skip_last_gasp
detailed_placement
global_route -end_incremental

detailed_route \
    -output_drc           [stage_file 5_fix_drc rpt] \
    -bottom_routing_layer [lindex [split $SIGNAL_LAYERS -] 0] \
    -top_routing_layer    [lindex [split $SIGNAL_LAYERS -] 1] \
    -droute_end_iter      64
check_antennas

# ===========================================================================
# Slack after the repair
# ===========================================================================

read_extracted 5_fix
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_fix
