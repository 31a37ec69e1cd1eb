# ---------------------------------------------------------------------------
# handoff.tcl  Parasitics, timing and abstract views of the chip
# ---------------------------------------------------------------------------
# Environment: HANDOFF_DIR, HANDOFF_CORNER (slow, typ or fast). Each corner
# runs in a session of its own: with several corners loaded, a timing view
# takes the slow corner's delays.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

setting HANDOFF_DIR     [file join $PNR_DIR handoff]
setting HANDOFF_CORNER  slow

# The kit's extraction rules hold one nominal RC corner. Sign-off times the
# slow corner with that extraction's capacitance scaled by 1.12 and the fast
# corner by 0.88, resistance unscaled, and the SPEF of each corner is scaled
# the same way here so that the timing views agree with sign-off.
set corner_names {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
set cap_scales {
    slow  1.12
    typ   1.00
    fast  0.88
}
set corner_libs [dict create \
    slow $lib_files \
    fast $fast_lib_files \
    typ  [list \
        $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]]

if {![dict exists $corner_names $HANDOFF_CORNER]} {
    error "handoff: unknown corner $HANDOFF_CORNER"
}
set corner_name [dict get $corner_names $HANDOFF_CORNER]
set cap_scale   [dict get $cap_scales $HANDOFF_CORNER]

file mkdir $HANDOFF_DIR
set work_dir [file join $HANDOFF_DIR work]
file mkdir $work_dir

foreach lib [dict get $corner_libs $HANDOFF_CORNER] {
    read_liberty $lib
}
read_db [stage_file 6_final odb]

# ===========================================================================
# Constraints of the timing view
# ===========================================================================

# The view is written in the functional mode. Its SDC is read without
# set_driving_cell, because the timing model would count that driver into
# every arc from an input. The board's own driver is added where the view is
# used.
set model_sdc [file join $work_dir model_$HANDOFF_CORNER.sdc]
set model_out [open $model_sdc w]
foreach sdc_file $SDC_FILES {
    set sdc_in [open $sdc_file r]
    while {[gets $sdc_in line] >= 0} {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $model_out $line
        }
    }
    close $sdc_in
}
close $model_out
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ===========================================================================
# Parasitics
# ===========================================================================

extract_parasitics -ext_model_file $rcx_rules

# The special nets join each pad to its bond pad by abutment, with no routed
# wire, and their extraction (1.6 pF each) is made of the pad cell's own pin
# shapes. Sign-off's extraction leaves them out and takes each pin's board
# load from set_load, so they are left out here too.
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets [$net getName]
    }
}
set timer_nets [get_nets $signal_nets]
if {[llength $timer_nets] != [llength $signal_nets]} {
    error "handoff: [llength $signal_nets] signal nets, of which the timer finds [llength $timer_nets]"
}

set spef_file [file join $HANDOFF_DIR xrf_chip_$corner_name.spef]
set nominal_spef [file join $work_dir nominal_$HANDOFF_CORNER.spef]
write_spef -nets $timer_nets $nominal_spef

# Only the header's capacitance unit changes; the body is copied as written
set spef_in  [open $nominal_spef r]
set spef_out [open $spef_file w]
set scaled 0
while {[gets $spef_in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit_value unit_name]} {
        puts $spef_out [format "*C_UNIT %s %s" [expr {$unit_value * $cap_scale}] $unit_name]
        set scaled 1
        break
    }
    puts $spef_out $line
}
if {!$scaled} {
    error "handoff: no *C_UNIT line in the header of $nominal_spef"
}
fcopy $spef_in $spef_out
close $spef_in
close $spef_out
file delete $nominal_spef

read_spef $spef_file

# ===========================================================================
# Timing view
# ===========================================================================

set model_file [file join $HANDOFF_DIR xrf_chip_$corner_name.lib]
write_timing_model -library_name xrf_chip_$corner_name $model_file

# The model maps IOVDD to the core voltage. It is set to the pad ring's
# voltage of the corner's I/O view.
set io_lib [lsearch -inline [dict get $corner_libs $HANDOFF_CORNER] *sg13g2_io_*]
set io_in [open $io_lib r]
set io_text [read $io_in]
close $io_in
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $io_text -> io_voltage]} {
    error "handoff: no iovdd voltage in $io_lib"
}
set model_in [open $model_file r]
set model_text [read $model_in]
close $model_in
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $model_text \
        [format {voltage_map("IOVDD", %.2f)} $io_voltage] model_text]} {
    error "handoff: no IOVDD voltage map in $model_file"
}
set model_out [open $model_file w]
puts -nonewline $model_out $model_text
close $model_out

# ===========================================================================
# Abstract, once
# ===========================================================================

if {$HANDOFF_CORNER eq "slow"} {
    write_abstract_lef [file join $HANDOFF_DIR xrf_chip.lef]
}
