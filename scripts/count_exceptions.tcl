# ---------------------------------------------------------------------------
# count_exceptions.tcl  Endpoints covered by each timing exception
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

setting COUNT_STAGE  6_final
setting COUNT_MODE   func
setting COUNT_SDC    {}
setting COUNT_OUT    {}

if {[llength $COUNT_SDC] == 0 || $COUNT_OUT eq ""} {
    error "COUNT_SDC and COUNT_OUT must be set for mode $COUNT_MODE"
}
set COUNT_OUT [file normalize $COUNT_OUT]

foreach lib $lib_files {
    read_liberty $lib
}
read_db [stage_file $COUNT_STAGE odb]

# ===========================================================================
# Exceptions as written
# ===========================================================================

# Path exceptions are recorded with their SDC line and not applied, so that
# each one's paths can be searched unmasked by the others. Case analysis
# defines the mode and is applied.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_commands {set_disable_timing set_case_analysis}
set exceptions {}

proc record_exception {command args} {
    set site [info frame -1]
    if {![dict exists $site file]} {
        error "$command was not called from an SDC file"
    }
    set file [file tail [dict get $site file]]
    set line [dict get $site line]
    lappend ::exceptions [list $command $file $line $args]
    if {$command in $::other_commands} {
        real_$command {*}$args
    }
}

foreach command [concat $path_commands $other_commands] {
    rename ::$command ::real_$command
    interp alias {} ::$command {} record_exception $command
}

cd $repo_dir
foreach sdc_file $COUNT_SDC {
    source $sdc_file
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Endpoint search
# ===========================================================================

# A pin is a checked endpoint when its cell checks it against a clock
# (setup, hold, recovery or removal), or when it is an output port.
array set checked_port {}
proc is_checked {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[sta::pin_direction $pin] eq "output"}]
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return 0
    }
    set key [$pin liberty_port]
    if {![info exists ::checked_port($key)]} {
        set ::checked_port($key) 0
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs to] ne [$pin liberty_port]} {
                continue
            }
            if {[$arcs role] in {setup hold recovery removal}} {
                set ::checked_port($key) 1
            }
        }
    }
    return $::checked_port($key)
}

# Search options of the SDC's -from, -through and -to, and the sides
# (max, min) that the exception acts on
proc search_options {command arguments} {
    set options {}
    set setup 0
    set hold 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
            -rise_through - -fall_through {
                lappend options $word [lindex $arguments [incr index]]
            }
            -setup { set setup 1 }
            -hold  { set hold 1 }
            -comment { incr index }
        }
    }
    switch -- $command {
        set_max_delay       { set side max }
        set_min_delay       { set side min }
        set_multicycle_path { set side [expr {$hold ? "min" : "max"}] }
        default {
            set side [expr {$setup && !$hold ? "max" : ($hold && !$setup ? "min" : "min_max")}]
        }
    }
    return [list $options $side]
}

proc endpoints {options side} {
    set found [dict create]
    set ends [find_timing_paths {*}$options -path_delay $side -unconstrained \
        -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [$end pin]
        dict set found [get_full_name $pin] [is_checked $pin]
    }
    return $found
}

# ===========================================================================
# Count
# ===========================================================================

set report [open $COUNT_OUT w]
set listing [open [file rootname $COUNT_OUT].endpoints w]
puts $report [join {mode file line command side checked ends pins} \t]

foreach exception $exceptions {
    lassign $exception command file line arguments
    set checked 0
    set total 0
    set pins 0
    set side -

    switch -- $command {
        set_case_analysis {
            set pins [llength [lindex $arguments 1]]
        }
        set_disable_timing -
        set_clock_groups {
            error "$file:$line: $command is not counted by this script"
        }
        default {
            lassign [search_options $command $arguments] options side
            set found [endpoints $options $side]
            dict for {name is_check} $found {
                incr total
                incr checked $is_check
                puts $listing [join [list $COUNT_MODE $file $line $name $is_check] \t]
            }
        }
    }
    puts $report [join [list $COUNT_MODE $file $line $command $side $checked $total $pins] \t]
    puts [format "COUNT %-8s %-16s %4s  %-20s %-8s checked %6d  ends %6d" \
        $COUNT_MODE $file $line $command $side $checked $total]
}

close $listing
close $report
