# Scan stitch by location

source flow/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl

load_checkpoint 5_global_place
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_masters {}
foreach {plain scan} $scan_flop_map {
  lappend scan_masters $scan
}

# Scan flops and their clock domains
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    flow_fail "flop [$inst getName] has [llength $clocks] clocks"
  }
  lappend flops $inst
  dict set domain [$inst getName] [get_name [lindex $clocks 0]]
}
set total [llength $flops]

# Units: a synchronizer's first stage goes just ahead of the flop that reads
# it, so that its output gains no reader and no chain ends on it
set paired {}
set units {}
foreach inst $flops {
  if {![string match $scan_sync_first_stage [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set reader [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$reader getMaster] getName] in $scan_masters} {
      lappend next $reader
    }
  }
  if {[llength $next] != 1} {
    flow_fail "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  lappend units [list $inst [lindex $next 0]]
  dict set paired [$inst getName] 1
  dict set paired [[lindex $next 0] getName] 1
}
foreach inst $flops {
  if {![dict exists $paired [$inst getName]]} {
    lappend units [list $inst]
  }
}

# Snake order through horizontal bands: west to east in even bands, east to
# west in odd ones
proc snake_key {unit descending} {
  lassign [[lindex $unit 0] getLocation] x y
  set band [expr {int($y / ($::band_height * $::dbu))}]
  if {$descending} {
    set band [expr {100000 - $band}]
  }
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

# By band, and along the band within one. lsort is stable, so the sort by
# band comes last.
proc snake {units descending} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[snake_key $unit $descending] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set line_units {}
set fabric_units {}
foreach unit $units {
  set clocks [lsort -unique [lmap inst $unit { dict get $domain [$inst getName] }]]
  if {[llength $clocks] != 1} {
    flow_fail "synchronizer [[lindex $unit 0] getName] spans two domains"
  }
  if {$clocks eq $line_clock} {
    lappend line_units $unit
  } else {
    lappend fabric_units $unit
  }
}

# The line flops run north to south and hand over to the fabric flops, which
# start in the south-west where the line flops end
set order [concat [snake $line_units 1] [snake $fabric_units 0]]
set line_count 0
foreach unit $line_units {
  incr line_count [llength $unit]
}
if {$line_count > $total / $scan_chains} {
  flow_fail "$line_count line flops do not fit one chain of [expr {$total / $scan_chains}]"
}

# Chains of equal length, cut between units
set chains {}
set chain {}
set count 0
set index 1
foreach unit $order {
  lappend chain {*}$unit
  incr count [llength $unit]
  if {$count >= round(double($index) * $total / $scan_chains) && $index < $scan_chains} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[llength $chains] != $scan_chains || $longest > (1 + $length_tolerance) * $shortest} {
  flow_fail "chain lengths $lengths are out of balance"
}

# Nets of the scan ports
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  return $bterm
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Lockup latch between the last line flop and the first fabric flop: open
# while the line clock is low, so the fabric flop takes the value of the
# line clock's previous edge
proc add_lockup {line_flop} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_cell] scan_lockup]
  lassign $::tie_high tie_cell tie_pin
  set tie [odb::dbInst_create $::block [$::db findMaster $tie_cell] scan_lockup_tie]
  set tie_net [odb::dbNet_create $::block scan_lockup_reset_n]
  [$tie findITerm $tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [q_net $line_flop]
  [$latch findITerm GATE_N] connect [[$line_flop findITerm CLK] getNet]
  set out [odb::dbNet_create $::block scan_lockup_q]
  [$latch findITerm Q] connect $out
  lassign [$line_flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out
}

set scan_out_drivers {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]

  set scan_in [port_net "scan_in\[$k\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$k\]"]
  }
  set previous [$scan_in getNet]
  set previous_domain {}

  foreach inst $chain {
    set here [dict get $domain [$inst getName]]
    if {$previous_domain ne "" && $here ne $previous_domain} {
      if {$k != $line_chain || $previous_domain ne $line_clock} {
        flow_fail "chain $k changes domain at [$inst getName] without a lockup latch"
      }
      set previous [add_lockup $last]
    }
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
    set previous_domain $here
    set last $inst
  }

  # The last flop drives its scan output in place of the tie cell
  set scan_out [port_net "scan_out\[$k\]"]
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL"} {
    lappend scan_out_drivers $old
  }
}

# Tie cells that drove only the scan outputs
foreach net [lsort -unique $scan_out_drivers] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Each flop's own net from before the stitch, now unread, goes
foreach net [$block getNets] {
  if {[string match "*_scan_q" [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}

# Legal places for the lockup latch and the rest, so that the layout checks
# hold from here on
detailed_placement -max_displacement $max_displacement
check_placement
global_connect
check_supplies -grid

set report [open $report_dir/6_scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  puts $report "chain $k [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
puts $report "line_flops $line_count"
close $report

read_constraints -scan
check_constraints 6_scan_stitch
check_macros

save_stage 6_scan_stitch
write_verilog $flow_dir/6_scan_stitch.v
