# ---------------------------------------------------------------------------
# clock_report.tcl  Clock tree figures against their targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

setting CLOCK_CORNER  slow
setting CLOCK_MODE    func
setting CLOCK_STAGE   6_final
setting CORE_PERIOD_NS 10.0

set failures {}

proc fail {reason} {
    lappend ::failures "$::CLOCK_CORNER $::CLOCK_MODE: $reason"
}

proc clock_line {kind fields} {
    puts [format "CLOCK %-14s corner=%s mode=%s %s" $kind $::CLOCK_CORNER $::CLOCK_MODE $fields]
}

proc ns {value} {
    return [format %.3f $value]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Late arrival of the rising edge at a pin, or an empty string where the pin
# has none (unclocked, or INF)
proc pin_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value] || abs($value) > 1.0e6} {
        return ""
    }
    return $value
}

# ===========================================================================
# Corner and mode
# ===========================================================================

switch $CLOCK_CORNER {
    slow    { set libs $lib_files }
    fast    { set libs $fast_lib_files }
    default { error "CLOCK_CORNER is $CLOCK_CORNER, not slow or fast" }
}

# Each mode is read in a session of its own, because the shift mode puts
# clk_scan on the clk_core port
switch $CLOCK_MODE {
    func {
        set sdc_files  $SDC_FILES
        set trees      {clk_core clk_sys jtag_tck}
        set sram_clock clk_core
    }
    shift {
        set sdc_files  [list $repo_dir/constraints/xrf_scan.sdc]
        set trees      {clk_scan}
        set sram_clock clk_scan
    }
    default { error "CLOCK_MODE is $CLOCK_MODE, not func or shift" }
}

foreach lib $libs {
    read_liberty $lib
}
read_db [stage_file $CLOCK_STAGE odb]
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing

set sdc_names {}
foreach sdc_file $sdc_files {
    lappend sdc_names [file tail $sdc_file]
}
clock_line run "database=[file tail [stage_file $CLOCK_STAGE odb]] sdc=[join $sdc_names ,] core_period=$CORE_PERIOD_NS parasitics=extracted arrival=late unit=ns"

foreach tree $trees {
    if {[llength [get_clocks -quiet $tree]] == 0} {
        fail "clock $tree is not defined"
    }
}

# ===========================================================================
# Register clock pins
# ===========================================================================

# Falling-edge registers are counted half a period earlier, so that their
# spread is that of the tree and not of the edge. Latches (the scan lock-up
# latches) and clock gate inputs are left out of the register sinks.
set falling [dict create]
foreach tree $trees {
    set clock [get_clocks -quiet $tree]
    if {[llength $clock] == 0} {
        continue
    }
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        dict set falling $tree [get_full_name $pin] 1
    }
}

set arrivals       [dict create]
set falling_count  [dict create]
set missing        [dict create]
set slice_arrivals [dict create]
set register_count 0
set unclocked      0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $sram_cell} {
        continue
    }
    incr register_count
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
    }
    foreach clock $clocks {
        set tree [get_name $clock]
        if {[lsearch -exact $trees $tree] < 0} {
            continue
        }
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} {
            dict incr missing $tree
            continue
        }
        if {[dict exists $falling $tree $name]} {
            set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
            dict incr falling_count $tree
        }
        dict lappend arrivals $tree $arrival
        if {$tree eq $sram_clock && [regexp {u_lane(\d+)\W.*u_slice\W} $name -> lane]} {
            dict lappend slice_arrivals $lane $arrival
        }
    }
}

clock_line registers "pins=$register_count unclocked=$unclocked"

# ===========================================================================
# SRAM clock pins
# ===========================================================================

set srams         [get_cells -hierarchical -filter "ref_name == $sram_cell"]
set sram_pin_list {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_expected [expr {$lane_count * $banks_per_lane * [llength $sram_pin_list]}]
set sram_arrivals [dict create]
set macro_arrivals [dict create]
set sram_missing  0
foreach pin [get_pins -of_objects $srams] {
    if {[lsearch -exact $sram_pin_list [get_property $pin name]] < 0} {
        continue
    }
    set clock_names {}
    foreach clock [get_property $pin clocks] {
        lappend clock_names [get_name $clock]
    }
    set arrival [pin_arrival $pin]
    if {[lsearch -exact $clock_names $sram_clock] < 0 || $arrival eq ""
        || ![regexp {u_lane(\d+)\W} [get_full_name $pin] -> lane]} {
        incr sram_missing
        continue
    }
    dict lappend sram_arrivals $lane $arrival
    dict lappend macro_arrivals [get_full_name [get_property $pin instance]] $arrival
}

# ===========================================================================
# Insertion delay and global skew
# ===========================================================================

set global_skew [dict create]
foreach tree $trees {
    if {[dict exists $missing $tree]} {
        fail "[dict get $missing $tree] $tree register clock pins have no arrival"
    }
    if {![dict exists $arrivals $tree]} {
        fail "$tree has no register clock pins with an arrival"
        continue
    }
    set values [dict get $arrivals $tree]
    set early  [tcl::mathfunc::min {*}$values]
    set late   [tcl::mathfunc::max {*}$values]
    set falls  [expr {[dict exists $falling_count $tree] ? [dict get $falling_count $tree] : 0}]
    dict set global_skew $tree [expr {$late - $early}]
    clock_line insertion "clock=$tree sinks=[llength $values] falling=$falls earliest=[ns $early] latest=[ns $late]"
    clock_line global_skew "clock=$tree skew=[ns [expr {$late - $early}]]"
}

set sram_values [concat {*}[dict values $sram_arrivals]]
if {$sram_missing > 0 || [llength $sram_values] != $sram_expected} {
    fail "[llength $sram_values] of $sram_expected SRAM clock pins have a $sram_clock arrival"
}
if {[llength $sram_values] > 0} {
    set early [tcl::mathfunc::min {*}$sram_values]
    set late  [tcl::mathfunc::max {*}$sram_values]
    clock_line sram_insertion "clock=$sram_clock pins=[llength $sram_values] earliest=[ns $early] latest=[ns $late]"
}

# ===========================================================================
# Launch-to-capture skew on timed paths
# ===========================================================================

# report_clock_skew gives the worst pair per clock and check, with clock
# uncertainty and CRPR included. It leaves out a term that is zero, so the
# terms are summed again to catch a line that was not read.
set number {(-?[0-9]+\.[0-9]+)}
foreach tree $trees {
    foreach check {setup hold} {
        sta::redirect_string_begin
        set status [catch {report_clock_skew -$check -clock $tree -digits 3} message]
        set text [sta::redirect_string_end]
        if {$status} {
            fail "report_clock_skew -$check on $tree stopped: $message"
            continue
        }
        if {![regexp "Clock $tree\\s" $text]
            || ![regexp "$number source latency (\\S+)" $text -> source launch]
            || ![regexp "$number target latency (\\S+)" $text -> target capture]
            || ![regexp "$number $check skew" $text -> skew]} {
            fail "no $check skew figure for $tree in report_clock_skew"
            continue
        }
        if {![regexp "$number clock uncertainty" $text -> uncertainty]} {
            set uncertainty 0.000
        }
        if {![regexp "$number CRPR" $text -> crpr]} {
            set crpr 0.000
        }
        if {abs($source + $target + $uncertainty + $crpr - $skew) > 0.003} {
            fail "$check skew of $tree in report_clock_skew is not the sum of its terms"
            continue
        }
        clock_line path_skew "clock=$tree check=$check skew=$skew source=$source target=$target\
            uncertainty=$uncertainty crpr=$crpr launch=$launch capture=$capture"
    }
}

# ===========================================================================
# SRAM clock lead by lane
# ===========================================================================

# The lead is the median slice register arrival minus the latest SRAM clock
# pin of the lane, the figure that the clock tree stage aims at
set leads [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $slice_arrivals $lane] || ![dict exists $sram_arrivals $lane]} {
        fail "lane $lane has no slice registers or no SRAM clock pins on $sram_clock"
        continue
    }
    set registers [dict get $slice_arrivals $lane]
    set pins      [dict get $sram_arrivals $lane]
    set middle    [median $registers]
    set early     [tcl::mathfunc::min {*}$pins]
    set late      [tcl::mathfunc::max {*}$pins]
    dict set leads $lane [expr {$middle - $late}]
    clock_line sram_lead "clock=$sram_clock lane=$lane lead=[ns [expr {$middle - $late}]]\
        median_register=[ns $middle] registers=[llength $registers] sram_pins=[llength $pins]\
        sram_earliest=[ns $early] sram_latest=[ns $late] sram_spread=[ns [expr {$late - $early}]]"
}

# ===========================================================================
# SRAM clock lead by slice
# ===========================================================================

# The lead where it is used: at the 32 read-data registers that capture
# A_DOUT, and at the slice's registers whose paths end at the write port
# (B_DIN, B_BM, B_ADDR and the enables), each against the latest clock pin
# of its own SRAM
proc register_lead_range {registers sram_late} {
    set values {}
    foreach pin $registers {
        set arrival [pin_arrival $pin]
        if {$arrival ne ""} {
            lappend values [expr {$arrival - $sram_late}]
        }
    }
    return $values
}

set slice_leads [dict create]
dict for {macro values} $macro_arrivals {
    if {![regexp {^(.*u_lane(\d+)\.u_accumulator\.g_slice\\?\[(\d+)\\?\]\.u_slice)\.} $macro -> slice lane index]} {
        fail "SRAM $macro is not in a bank slice"
        continue
    }
    set sram_late [tcl::mathfunc::max {*}$values]

    set read_registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string first "$slice.read_data_q" $name] == 0} {
            lappend read_registers $pin
        }
    }

    set write_pins {}
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[regexp {^B_(DIN|BM|ADDR|MEN|WEN|REN)} [get_property $pin name]] && [get_property $pin direction] eq "input"} {
            lappend write_pins $pin
        }
    }
    set write_registers {}
    foreach pin [get_fanin -to $write_pins -flat -startpoints_only] {
        if {[string first "$slice." [get_full_name $pin]] == 0 && [get_property $pin is_register_clock]} {
            lappend write_registers $pin
        }
    }
    set write_registers [lsort -unique $write_registers]

    foreach {group registers expected} [list read $read_registers 32 write $write_registers 1] {
        set values [register_lead_range $registers $sram_late]
        if {[llength $values] < $expected || [llength $values] != [llength $registers]} {
            fail "lane $lane slice $index: [llength $values] $group registers with an arrival, of [llength $registers]"
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set slice_leads "$lane $index $group" [list $low $high]
        clock_line slice_lead "clock=$sram_clock lane=$lane slice=$index group=$group registers=[llength $values]\
            lead_min=[ns $low] lead_max=[ns $high] sram_latest=[ns $sram_late]"
    }
}
if {[dict size $slice_leads] != 2 * $lane_count * $banks_per_lane} {
    fail "[dict size $slice_leads] slice lead groups measured, of [expr {2 * $lane_count * $banks_per_lane}]"
}

# ===========================================================================
# Targets
# ===========================================================================

# The targets hold at the slow corner in operation and follow the core
# period. The environment overrides them, for trial runs and the fault cases.
if {$CLOCK_CORNER eq "slow" && $CLOCK_MODE eq "func"} {
    set targets {}
    foreach {period values} $clock_targets {
        if {abs($period - $CORE_PERIOD_NS) < 1e-6} {
            set targets $values
        }
    }
    if {$targets eq {}} {
        fail "no clock targets for a core period of $CORE_PERIOD_NS ns"
    }
    foreach {key variable} {
        core_skew CLOCK_SKEW_TARGET
        sys_skew  CLOCK_SKEW_TARGET
        lead_min  SRAM_LEAD_MIN
        lead_max  SRAM_LEAD_MAX
    } {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            dict set targets $key $::env($variable)
        }
        if {![dict exists $targets $key] || ![string is double -strict [dict get $targets $key]]} {
            fail "target $key is not a number"
            dict set targets $key {}
        }
    }

    foreach {tree key} {clk_core core_skew clk_sys sys_skew} {
        set target [dict get $targets $key]
        if {$target eq {} || ![dict exists $global_skew $tree]} {
            continue
        }
        set skew   [dict get $global_skew $tree]
        set result [expr {$skew <= $target ? "pass" : "fail"}]
        clock_line target "clock=$tree figure=global_skew value=[ns $skew] max=[ns $target] result=$result"
        if {$result eq "fail"} {
            fail "$tree global skew [ns $skew] ns is over the target of [ns $target] ns"
        }
    }

    set lead_min [dict get $targets lead_min]
    set lead_max [dict get $targets lead_max]
    if {$lead_min ne {} && $lead_max ne {}} {
        foreach lane [lsort -integer [dict keys $leads]] {
            set lead   [dict get $leads $lane]
            set result [expr {$lead >= $lead_min && $lead <= $lead_max ? "pass" : "fail"}]
            clock_line target "clock=$sram_clock lane=$lane figure=sram_lead value=[ns $lead]\
                min=[ns $lead_min] max=[ns $lead_max] result=$result"
            if {$result eq "fail"} {
                fail "lane $lane SRAM lead [ns $lead] ns is outside [ns $lead_min] to [ns $lead_max] ns"
            }
        }
        foreach key [lsort [dict keys $slice_leads]] {
            lassign $key lane index group
            lassign [dict get $slice_leads $key] low high
            set result [expr {$low >= $lead_min && $high <= $lead_max ? "pass" : "fail"}]
            clock_line target "clock=$sram_clock lane=$lane slice=$index figure=${group}_lead\
                low=[ns $low] high=[ns $high] min=[ns $lead_min] max=[ns $lead_max] result=$result"
            if {$result eq "fail"} {
                fail "lane $lane slice $index $group registers lead by [ns $low] to [ns $high] ns, outside\
                    [ns $lead_min] to [ns $lead_max] ns"
            }
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {[llength $failures] > 0} {
    puts "CLOCK FAIL: [join $failures {; }]"
    exit 1
}
puts "CLOCK PASS"
