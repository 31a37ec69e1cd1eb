# ---------------------------------------------------------------------------
# scan_stitch.tcl  Stitch eight placement-ordered scan chains
# ---------------------------------------------------------------------------
# Sourced after the first global placement. Needs ::scan_definition, the
# path of the chain definition file to write.

set chain_count   8
set row_height_um 60.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Clock root and edge of each flip-flop
# ---------------------------------------------------------------------------
# In test mode every tree is fed from clk_core, but the trees of the sys and
# TCK clocks leave the clock muxes with their own insertion delay, so a chain
# that moves from one tree to another needs a lockup latch there.

proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_inv_* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list [$inst getName] $inversions]
      }
    }
  }
  error "scan_stitch: clock trace of [$net getName] does not end"
}

proc is_first_sync_stage {name} {
  return [regexp {sync_meta|release_stage\W*0\W} $name]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [clock_root $clock_net] root inversions
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($row_height_um * $dbu))}]
  set serpentine [expr {$row % 2 ? -$x : $x}]
  set falling [expr {$inversions % 2}]
  lappend flops [list $inst [$inst getName] $root $falling $row $serpentine]
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flip-flops"
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Every chain starts in the sys tree, because its scan input is a lane data
# pin timed against clk_sys. The TAP's falling-edge flip-flops head the
# first chain, ahead of every rising-edge flip-flop, with the rest of the
# TCK tree behind them. Each chain then takes its share of the sys tree and
# of the core tree, each share in serpentine order of placement rows.

proc domain_of {flop} {
  set root [lindex $flop 2]
  if {[lindex $flop 3]} {
    return falling
  }
  if {[string match *tck* $root]} {
    return tck
  }
  if {[string match *sys* $root]} {
    return sys
  }
  return core
}

proc compare_places {a b} {
  foreach ka [lrange $a 4 5] kb [lrange $b 4 5] {
    if {$ka < $kb} { return -1 }
    if {$ka > $kb} { return 1 }
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}

array set domain {falling {} tck {} sys {} core {}}
foreach flop $flops {
  lappend domain([domain_of $flop]) $flop
}
foreach name {falling tck sys core} {
  set domain($name) [lsort -command compare_places $domain($name)]
  puts "scan_stitch: [llength $domain($name)] flip-flops in the $name group"
}
if {[llength $domain(sys)] < $chain_count} {
  error "scan_stitch: fewer sys flip-flops than chains"
}

# ---------------------------------------------------------------------------
# Split into chains of equal shift length
# ---------------------------------------------------------------------------
# A run of k falling-edge flip-flops ahead of rising-edge ones adds k-1 shift
# stages: the last of them and the first rising-edge one take the same bit.

proc shift_stages {chain} {
  set falling 0
  set rising 0
  foreach flop $chain {
    if {[lindex $flop 3]} { incr falling } else { incr rising }
  }
  if {$rising == 0} {
    return $falling
  }
  return [expr {$rising + max($falling - 1, 0)}]
}

proc share {items index count} {
  set total [llength $items]
  set first [expr {($total * $index) / $count}]
  set last  [expr {($total * ($index + 1)) / $count - 1}]
  return [lrange $items $first $last]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  if {$chain == 0} {
    set members [concat $domain(falling) $domain(tck)]
  }
  set members [concat $members [share $domain(sys) $chain $chain_count]]
  lappend chains $members
}

# Core flip-flops fill the chains up to equal shift length
set core_flops $domain(core)
set total_stages 0
foreach members $chains {
  incr total_stages [shift_stages $members]
}
incr total_stages [llength $core_flops]
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {($total_stages * ($chain + 1)) / $chain_count - ($total_stages * $chain) / $chain_count}]
  set members [lindex $chains $chain]
  set needed [expr {max($target - [shift_stages $members], 0)}]
  if {$chain == $chain_count - 1} {
    set needed [expr {[llength $core_flops] - $next}]
  }
  lset chains $chain [concat $members [lrange $core_flops $next [expr {$next + $needed - 1}]]]
  incr next $needed
}

# No chain ends on a synchronizer's first stage, and none hands over to a
# lockup latch from one: the latch's data input would be a second load of
# the first stage. Such a stage changes places with the nearest earlier
# flip-flop of its own run on the same tree.
proc ends_run {members index} {
  if {$index == [llength $members] - 1} {
    return 1
  }
  set flop [lindex $members $index]
  set next [lindex $members [expr {$index + 1}]]
  return [expr {[lindex $next 2] ne [lindex $flop 2] && ![lindex $flop 3]}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  for {set last 0} {$last < [llength $members]} {incr last} {
    set flop [lindex $members $last]
    if {![is_first_sync_stage [lindex $flop 1]] || ![ends_run $members $last]} {
      continue
    }
    set swapped 0
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[lindex $candidate 2] ne [lindex $flop 2] || [lindex $candidate 3] != [lindex $flop 3]} {
        break
      }
      if {![is_first_sync_stage [lindex $candidate 1]]} {
        lset members $last $candidate
        lset members $index $flop
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "scan_stitch: chain $chain can only leave the tree of [lindex $flop 1] on a synchronizer"
    }
  }
  lset chains $chain $members
}

set ordered [concat {*}$chains]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set lockups 0

proc scan_in_net {chain} {
  set lane [expr {$chain / 2}]
  set bit  [expr {$chain % 2}]
  set pad  [[ord::get_db_block] findInst u_pad_lane${lane}_data_${bit}]
  return [[$pad findITerm p2c] getNet]
}

# Timing-driven placement may buffer the pad's input at a short period, so
# buffers and pairs of inverters between the multiplexer and the pad are
# passed through
proc scan_out_pin {chain} {
  set pad [[ord::get_db_block] findInst u_pad_out_data_${chain}]
  set net [[$pad findITerm c2p] getNet]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: out_data\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && $inversions % 2 == 0} {
      return [$inst findITerm A1]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      error "scan_stitch: out_data\[$chain\] is driven by $master, not by a test multiplexer"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set definition [open $::scan_definition w]
puts $definition "# Scan chain definition of xrf_chip, written by flow/scan_stitch.tcl"
puts $definition "# chain  scan_in          scan_out      stages  cells"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [scan_in_net $chain]
  set previous_root ""
  set previous_clock NULL
  set previous_falling 0
  set lines {}

  foreach flop $members {
    lassign $flop inst name root falling
    set scan_data_net $previous_net

    # A falling-edge flip-flop hands over half a period ahead of the next
    # rising edge, which covers any skew between trees: no latch there.
    if {$previous_root ne "" && $root ne $previous_root && !$previous_falling} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_${lockups}]
      set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_${lockups}]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [new_net scan_lockup_tie_net_${chain}_${lockups}]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set scan_data_net [new_net scan_lockup_net_${chain}_${lockups}]
      [$latch findITerm Q] connect $scan_data_net
      lappend lines "  lockup  [$latch getName]"
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $scan_data_net
    lappend lines "  [expr {$falling ? {fall} : {rise}}]    $name"

    set previous_net [[$inst findITerm Q] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_falling $falling
  }

  # The RTL ties the scan output low; its tie cell goes with the tie
  set out_pin [scan_out_pin $chain]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie_inst [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tielo* [[$tie_inst getMaster] getName]]} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $old_net
    }
  }

  set lane [expr {$chain / 2}]
  set bit  [expr {$chain % 2}]
  puts $definition [format "chain %d  lane%d_data\[%d\]    out_data\[%d\]   %6d  %6d" \
    $chain $lane $bit $chain [shift_stages $members] [llength $members]]
  foreach line $lines {
    puts $definition $line
  }
}
close $definition

puts "scan_stitch: [llength $ordered] flip-flops in $chain_count chains, $lockups lockup latches"
