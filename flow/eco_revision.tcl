# Functional ECO, second step: the edit of the first step carried out on the
# signed-off routed design. Only the new and changed cells are placed, only
# the touched nets are routed again, and macros, pins, clock tree and grid
# stay as they are.

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco.tcl
source flow/settings/eco_revision.tcl
source flow/clock_source.tcl

read_kit
read_db [setting ECO_BASE_DB]
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

set base_cells {}
set source [open [setting ECO_BASE_CELLS]]
while {[gets $source line] >= 0} {
  dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $source

set edit {}
set source [open [setting ECO_EDIT]]
while {[gets $source line] >= 0} {
  lappend edit $line
}
close $source

set scan_masters {}
set scan_cells {}
foreach {plain scan} $scan_flop_map {
  dict set scan_masters $plain $scan
  dict set scan_cells $scan 1
}

# The edit is found against the routed netlist, whose flops are scan flops.
# The new netlist has none, so the edit changes every flop's kind, which the
# layout keeps. Of such an entry only the inputs that get another driver are
# carried out, as moves.
proc driver_cell {driver} {
  if {$driver eq "-" || [string match "port:*" $driver]} {
    return ""
  }
  return [string range $driver 0 [expr {[string last / $driver] - 1}]]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "-"
}
set kept_kinds 0
set plain_edit {}
foreach entry $edit {
  lassign $entry kind name old new pins
  if {$kind ne "master" || ![dict exists $scan_cells $old] || ![dict exists $scan_masters $new]} {
    lappend plain_edit $entry
    continue
  }
  incr kept_kinds
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "the routed design has no flop $name"
  }
  foreach {pin driver} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$name has no pin $pin"
    }
    set current [net_driver [$iterm getNet]]
    if {$current ne $driver} {
      lappend plain_edit [list pin $name $pin $current $driver]
    }
  }
}

# The scan outputs that the layout flow drove from the chains are tied low in
# the new netlist, which has no chains. They stay as they are, and so do the
# tie cells that the edit adds for them alone.
set edit {}
foreach entry $plain_edit {
  set skip 0
  foreach pattern $eco_inserted_ports {
    if {[lindex $entry 0] eq "pin" && [string match "port:$pattern" [lindex $entry 1]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend edit $entry
  }
}
set unused 1
while {$unused} {
  set unused 0
  set read {}
  foreach entry $edit {
    switch [lindex $entry 0] {
      add - master {
        foreach {pin driver} [lindex $entry end] {
          dict set read [driver_cell $driver] 1
        }
      }
      pin {
        dict set read [driver_cell [lindex $entry 4]] 1
      }
    }
  }
  set kept {}
  foreach entry $edit {
    if {[lindex $entry 0] eq "add" && ![dict exists $read [lindex $entry 1]]} {
      set unused 1
      continue
    }
    lappend kept $entry
  }
  set edit $kept
}
puts "eco: $kept_kinds flops keep their scan kind"

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "the routed design has no cell $name"
  }
  return $inst
}

# Buffers, delay cells and inverters. The repairs add them, and may also take
# a synthesized one into a buffer chain of their own, so a driver is judged by
# the first other cell behind such cells and the number of inversions.
proc is_buffer {master} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The root of a driver of the frozen netlist, as {driver inversions}
proc frozen_root {driver} {
  set inversions 0
  while {$driver ne "-" && ![string match "port:*" $driver]} {
    set name [string range $driver 0 [expr {[string last / $driver] - 1}]]
    if {![dict exists $::base_cells $name]} break
    lassign [dict get $::base_cells $name] master pins
    if {![is_buffer $master]} break
    if {[string match "*inv*" $master]} {
      incr inversions
    }
    set driver [dict get $pins A]
  }
  return [list $driver [expr {$inversions % 2}]]
}

# The root of a net of the routed design, in the same form
proc routed_root {net} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list - 0]
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port:[$bterm getName]"
      }
    }
    if {$driver ne ""} break
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list - 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $master]} {
      set driver "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    if {[string match "*inv*" $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $driver [expr {$inversions % 2}]]
}

# A net of the routed design with the given root and inversion: the root's own
# net, an inverted net found behind it, or a new inverter
proc net_of_root {root inversions} {
  set net [driver_net_exact $root]
  if {!$inversions || $net eq "NULL"} {
    return $net
  }
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue candidate parity]
    if {[dict exists $seen [$candidate getName]]} continue
    dict set seen [$candidate getName] 1
    if {$parity} {
      return $candidate
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_buffer $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {[string match "*inv*" $master] ? !$parity : $parity}]
        }
      }
    }
  }
  set inverter [odb::dbInst_create $::block [$::db findMaster $::eco_inverter] "eco_inv_[incr ::eco_inverters]"]
  [$inverter findITerm A] connect $net
  touch $net
  set out [odb::dbNet_create $::block "eco_inv_${::eco_inverters}_Y"]
  [$inverter findITerm Y] connect $out
  lappend ::new_cells $inverter
  return $out
}
set eco_inverters 0

# The net that a driver of the edit names, in the routed design, where that
# pin still gives the frozen netlist's function
proc driver_net {driver} {
  if {$driver eq "-" || [string match "port:*" $driver]} {
    return [driver_net_exact $driver]
  }
  set name [string range $driver 0 [expr {[string last / $driver] - 1}]]
  if {[dict exists $::remade_for $name]} {
    return [driver_net_exact $driver]
  }
  set wanted [frozen_root $driver]
  if {[dict exists $::base_cells $name] && [$::block findInst $name] ne "NULL"} {
    set iterm [[$::block findInst $name] findITerm [string range $driver [expr {[string last / $driver] + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [routed_root [$iterm getNet]] eq $wanted} {
      return [$iterm getNet]
    }
  }
  if {![dict exists $::base_cells $name]} {
    return [driver_net_exact $driver]
  }
  return [net_of_root {*}$wanted]
}

# The net that a pin of the routed design drives
proc driver_net_exact {driver} {
  if {$driver eq "-"} {
    return "NULL"
  }
  if {[string match "port:*" $driver]} {
    set bterm [$::block findBTerm [string range $driver 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      flow_fail "the routed design has no port $driver"
    }

    # Every input port has a buffer of its own, and new loads go behind it
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }
  set slash [string last / $driver]
  set name [string range $driver 0 [expr {$slash - 1}]]
  set pin [string range $driver [expr {$slash + 1}] end]
  if {[dict exists $::remade_for $name]} {
    return [[[dict get $::remade_for $name] findITerm $pin] getNet]
  }

  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$name in the routed design has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[incr ::eco_nets]"]
    $iterm connect $net
  }
  return $net
}
set eco_nets 0

proc connect_pin {inst pin driver} {
  if {$inst eq "NULL"} {
    flow_fail "no cell to connect $pin to $driver"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [driver_net $driver]
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
}

set new_cells {}
set new_flops {}
set changed_cells {}
set remade_for {}
set added_names {}
foreach entry $edit {
  if {[lindex $entry 0] eq "add"} {
    dict set added_names [lindex $entry 1] 1
  }
}

# Every cell that the edit names is in the routed design
foreach entry $edit {
  set names {}
  switch [lindex $entry 0] {
    add {
      foreach {pin driver} [lindex $entry end] {
        lappend names [driver_cell $driver]
      }
    }
    master {
      lappend names [lindex $entry 1]
      foreach {pin driver} [lindex $entry end] {
        lappend names [driver_cell $driver]
      }
    }
    pin {
      lappend names [lindex $entry 1] [driver_cell [lindex $entry 4]]
    }
  }
  foreach name $names {
    if {$name ne "" && ![dict exists $added_names $name] && [$block findInst $name] eq "NULL"} {
      flow_fail "the routed design has no cell $name"
    }
  }
}

# Inputs that move, found while the design is still in its frozen state. Each
# is checked against the driver that the edit expects.
set moves {}
set remastered {}
foreach entry $edit {
  if {[lindex $entry 0] eq "master"} {
    dict set remastered [lindex $entry 1] 1
  }
}
foreach entry $edit {
  if {[lindex $entry 0] ne "pin"} continue
  lassign $entry kind name pin old new
  if {[dict exists $remastered $name]} continue
  if {[string match "port:*" $name]} {
    flow_fail "the edit moves the driver of port $name, which this step does not do"
  }
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$name in the routed design has no pin $pin"
  }
  set wanted [frozen_root $old]
  if {[routed_root [$iterm getNet]] ne $wanted} {
    flow_fail "$name/$pin is not driven by $old ($wanted) in the routed design, but by [routed_root [$iterm getNet]]"
  }
  lappend moves $name $pin $old $new
}

# A signal whose every load moves to one new cell: that cell takes over the
# routed net, with the buffers that the repairs gave it, and the old driver
# gets a net of its own. Moving each load on its own would put them all on
# the new cell's output and undo that buffering. It would also leave the old
# signal on logic that the repairs restructured from the frozen netlist,
# which reads it in place of the cells that the edit moves.
set frozen_loads {}
dict for {cell entry} $base_cells {
  foreach {pin driver} [lindex $entry 1] {
    dict lappend frozen_loads $driver "$cell/$pin"
  }
}

proc routed_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [is_buffer [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[routed_loads [$out getNet]]
        }
      }
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# New flops take spare flops, whose output nets also carry the scan chain, so
# their loads join that net and never take over another
set new_flops_named {}
foreach entry $edit {
  if {[lindex $entry 0] eq "add" && [dict exists $scan_masters [lindex $entry 2]]} {
    dict set new_flops_named [lindex $entry 1] 1
  }
}

set groups {}
set moved_pins {}
foreach {name pin old new} $moves {
  dict lappend groups $old $name $pin $new
  dict set moved_pins $name/$pin 1
}
set redrives {}
set taken_over {}
set kept_moves {}
dict for {old group} $groups {
  set news [lsort -unique [lmap {name pin new} $group {set new}]]
  set new [lindex $news 0]
  set take 0
  if {[llength $news] == 1 && ![string match "port:*" $old] && ([dict exists $added_names [driver_cell $new]] || [dict exists $remastered [driver_cell $new]])
      && ![dict exists $new_flops_named [driver_cell $new]]
      && [dict exists $frozen_loads $old] && [llength [dict get $frozen_loads $old]] == [llength $group] / 3} {
    set net [driver_net_exact $old]
    set scan_loads [lsearch -all -inline -glob [routed_loads $net] */SCD]
    if {$net ne "NULL" && [routed_root $net] eq [list $old 0] && [llength $scan_loads] == 0} {
      set take 1
    } elseif {$net ne "NULL"} {
      puts "eco: the net of $old cannot be taken over: root [routed_root $net], scan loads $scan_loads"
    }
  } elseif {[llength $news] == 1 && [dict exists $added_names [driver_cell $new]]} {
    puts "eco: the loads of $old move one by one: [expr {[llength $group] / 3}] of [expr {[dict exists $frozen_loads $old] ? [llength [dict get $frozen_loads $old]] : 0}]"
  }
  if {$take && [dict exists $taken_over $new]} {
    puts "eco: $new already takes over another net, so the loads of $old move one by one"
    set take 0
  }
  # A base buffer whose every load moves to one new signal is driven by that
  # signal instead. Its loads keep their routed net, so the new wires end at
  # the buffer's input. Moving the loads leaves the buffer's output pin
  # floating beside them, and a load that abuts it (an o21ai_1 against the
  # output of an sg13g2_buf_1, run closure-1-2b) has no access that keeps
  # Metal1 spacing to it.
  set buffer [driver_cell $old]
  if {!$take && [llength $news] == 1 && $buffer ne "" && [string match */X $old]
      && [regexp {^sg13g2_(buf|dlygate)} [[[find_inst $buffer] getMaster] getName]]
      && [dict exists $frozen_loads $old] && [llength [dict get $frozen_loads $old]] == [llength $group] / 3
      && ![dict exists $moved_pins $buffer/A]} {
    lappend kept_moves $buffer A $new
    puts "eco: $new drives the input of buffer $buffer, whose [expr {[llength $group] / 3}] loads keep their net"
    continue
  }
  if {$take} {
    dict set taken_over $new 1
    lappend redrives $old $new $net
    puts "eco: $new takes over the net of $old ([expr {[llength $group] / 3}] loads)"
  } else {
    foreach {name pin new} $group {
      lappend kept_moves $name $pin $new
    }
  }
}
set moves $kept_moves

# A new flop is a spare flop of the base: the free one nearest to the cells
# that it reads and feeds, on a leaf of the clock and on the reset that
# synthesis gives it. Its clock, reset and scan pins stay as they are.
proc is_spare {inst} {
  return [string match $::spare_pattern [$inst getName]]
}

proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $::tie_low_master [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare is free while its inputs are tied and its outputs feed nothing but
# the scan chain
proc spare_is_free {inst} {
  if {[dict exists $::spares_taken [$inst getName]] || [dict exists $::spares_avoided [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set open [expr {[dict exists $::spare_open_inputs $master] ? [dict get $::spare_open_inputs $master] : {}}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[[$other getMTerm] getName] ne "SCD" && ![is_buffer [[[$other getInst] getMaster] getName]]} {
          return 0
        }
      }
    } elseif {$pin in $open} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {$pin ni $::spare_live_inputs && ![tie_driven $iterm]} {
      return 0
    }
  }
  return 1
}
set spares_taken {}

# Spares that an earlier round of this step found hard to route to
set spares_avoided {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set source [open $::env(ECO_AVOID)]
  while {[gets $source name] >= 0} {
    if {$name ne ""} {
      dict set spares_avoided $name 1
    }
  }
  close $source
}

proc centroid {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc nearest_free_spare {master point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares_by_master $master] {
    if {![spare_is_free $inst]} continue
    lassign [$inst getLocation] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

set spares_by_master {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    dict lappend spares_by_master [[$inst getMaster] getName] $inst
  }
}
puts "eco: [llength [concat {*}[dict values $spares_by_master]]] spare cells in the base"

# The base holds its spares and their ties, and the drivers of what the
# change reads, as dont_touch against the repairs
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![is_spare $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}


set synthesized_clocks {}
set new_flop_names {}
foreach entry $edit {
  if {[lindex $entry 0] eq "add" && [dict exists $scan_masters [lindex $entry 2]]} {
    lappend new_flop_names [lindex $entry 1]
  }
}
if {[llength $new_flop_names]} {
  set synthesized_clocks [synth_clock_sources [setting ECO_NETLIST] $new_flop_names]
}
set spare_flop_lines {}
set flop_points {}

# The new logic names a new flop's output net as it was made for the
# synthesis step; here it is the spare flop's
set flop_outputs {}

# New cells, with a net on each output
foreach entry $edit {
  if {[lindex $entry 0] ne "add"} continue
  lassign $entry kind name master pins
  if {[dict exists $scan_masters $master] && [setting ECO_PHASE] ne "apply"} {
    set neighbours {}
    foreach {pin driver} $pins {
      lappend neighbours [driver_cell $driver]
    }
    foreach other $edit {
      if {[lindex $other 0] eq "pin" && [lindex $other 4] eq "$name/Q"} {
        lappend neighbours [lindex $other 1]
      }
    }
    dict set flop_points $name [centroid $neighbours]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
    [$flop findITerm Q] connect [odb::dbNet_create $block "${name}_Q"]
    dict set remade_for $name $flop
    set line "not chosen yet"
    continue
  }
  if {[dict exists $scan_masters $master]} {
    set neighbours {}
    foreach {pin driver} $pins {
      lappend neighbours [driver_cell $driver]
    }
    foreach other $edit {
      switch [lindex $other 0] {
        add - master {
          foreach {pin driver} [lindex $other end] {
            if {$driver eq "$name/Q"} {
              lappend neighbours [lindex $other 1]
            }
          }
        }
        pin {
          if {[lindex $other 4] eq "$name/Q"} {
            lappend neighbours [lindex $other 1]
          }
        }
      }
    }
    set point [centroid $neighbours]
    if {$point eq ""} {
      flow_fail "new flop $name connects to no placed cell"
    }
    dict set flop_points $name $point
    set wanted_reset [frozen_root [dict get $pins RESET_B]]
    set chosen ""
    set candidates [lsort -command [list apply {{point a b} {
      lassign $point x y
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
    }} $point] [dict get $spares_by_master $spare_flop_master]]
    foreach spare $candidates {
      if {![spare_is_free $spare]} continue
      lassign [clock_leaf_line $spare [[$spare findITerm CLK] getNet] [dict get $synthesized_clocks [plain_name $name]]] same line
      if {!$same} continue
      if {[routed_root [[$spare findITerm RESET_B] getNet]] ne $wanted_reset} continue
      set chosen $spare
      break
    }
    if {$chosen eq ""} {
      flow_fail "no free spare flop on the clock and reset of $name"
    }
    dict set spares_taken [$chosen getName] 1
    dict set remade_for $name $chosen
    dict set flop_outputs "${name}_Q" [[$chosen findITerm Q] getNet]
    lassign [$chosen getLocation] x y
    lappend spare_flop_lines [format "%s takes spare flop %s at %.1f %.1f: %s" $name [$chosen getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $line]
    puts "eco: [lindex $spare_flop_lines end]"
    continue
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    flow_fail "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]"]
    }
  }
  lappend new_cells $inst
}

# A cell that changes its function is made anew beside the old one, which
# keeps its net for any logic of the repairs that still reads it, and goes
# later if nothing does
foreach entry $edit {
  if {[lindex $entry 0] ne "master"} continue
  lassign $entry kind name old new pins
  set cell [$db findMaster $new]
  if {$cell eq "NULL"} {
    flow_fail "no cell $new"
  }
  set inst [odb::dbInst_create $block $cell "${name}_eco"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block "${name}_eco_[[$iterm getMTerm] getName]"]
    }
  }
  dict set remade_for $name $inst
  lappend new_cells $inst
  lappend changed_cells $inst
}
foreach entry $edit {
  if {[lindex $entry 0] ne "master"} continue
  lassign $entry kind name old new pins
  foreach {pin driver} $pins {
    connect_pin [dict get $remade_for $name] $pin $driver
  }
}

# A changed cell keeps its name in the new netlist, so its loads there read
# the new function. The new cell takes over the old one's routed net, with
# the loads that the edit moves elsewhere still on it for now, unless all of
# them move to one new driver below.
set redriven {}
foreach {old new net} $redrives {
  dict set redriven [driver_cell $old] 1
}
dict for {name inst} $remade_for {
  if {[dict exists $redriven $name] || [dict exists $new_flops_named $name]} continue
  set old_inst [find_inst $name]
  foreach iterm [$old_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set output [$inst findITerm [[$iterm getMTerm] getName]]
    set fresh [$output getNet]
    $output disconnect
    set early_loads {}
    if {$fresh ne "NULL"} {
      set early_loads [$fresh getITerms]
      foreach load $early_loads {
        $load disconnect
      }
      odb::dbNet_destroy $fresh
    }
    $iterm disconnect
    set own [odb::dbNet_create $block "${name}_eco_old_[[$iterm getMTerm] getName]"]
    $iterm connect $own
    $output connect $net
    foreach load $early_loads {
      $load connect $net
    }
    touch $own
    touch $net
    puts "eco: ${name}_eco takes over the net of $name/[[$iterm getMTerm] getName]"
  }
}

# The new drivers that take over routed nets
foreach {old new net} $redrives {
  set old_inst [find_inst [driver_cell $old]]
  foreach iterm [$old_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      $iterm disconnect
      set own [odb::dbNet_create $block "[driver_cell $old]_eco_out"]
      $iterm connect $own
      touch $own
    }
  }
  set new_inst [expr {[dict exists $remade_for [driver_cell $new]] ? [dict get $remade_for [driver_cell $new]] : [find_inst [driver_cell $new]]}]
  set output [$new_inst findITerm [string range $new [expr {[string last / $new] + 1}] end]]
  set fresh [$output getNet]
  $output disconnect
  $output connect $net
  if {$fresh ne "NULL" && [llength [$fresh getITerms]] == 0} {
    odb::dbNet_destroy $fresh
  }
  touch $net
}

# Inputs of the new cells, then the inputs that move
foreach entry $edit {
  if {[lindex $entry 0] ne "add"} continue
  lassign $entry kind name master pins
  if {[dict exists $remade_for $name]} {
    set spare [dict get $remade_for $name]
    connect_pin $spare D [dict get $pins D]
    continue
  }
  set inst [$block findInst $name]
  foreach {pin driver} $pins {
    connect_pin $inst $pin $driver
  }
}
foreach {name pin new} $moves {
  connect_pin [find_inst $name] $pin $new
}



set new_cell_names {}
foreach inst $new_cells {
  dict set new_cell_names [$inst getName] 1
}
puts "eco: [llength $new_cells] cells of new logic, [dict size $spares_taken] spare flops taken"

# The new logic goes to synthesis onto the spare types alone: its cells, and
# the nets where it meets the rest of the design
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {[setting ECO_PHASE] eq "logic"} {
  set inputs {}
  set outputs {}
  set logic [open [setting ECO_LOGIC] w]
  foreach inst $new_cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        flow_fail "new cell [$inst getName] has no net on [[$iterm getMTerm] getName]"
      }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm && ![dict exists $new_cell_names [[$other getInst] getName]]} {
            dict set outputs [$net getName] 1
          }
        }
        if {[llength [$net getBTerms]]} {
          dict set outputs [$net getName] 1
        }
      } else {
        set driver [net_driver_inst $net]
        if {$driver eq "" || ![dict exists $new_cell_names [$driver getName]]} {
          dict set inputs [$net getName] 1
        }
      }
    }
    puts $logic [list cell [$inst getName] [[$inst getMaster] getName] $pins]
  }
  foreach net [dict keys $inputs] {
    puts $logic [list input $net]
  }
  foreach net [dict keys $outputs] {
    puts $logic [list output $net]
  }
  close $logic

  # The pins where the new logic meets the rest: each input's driver and each
  # output's loads, whose times in the base layout bound the new logic
  set ends [open [setting ECO_LOGIC_PINS] w]
  foreach name [dict keys $inputs] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    puts $ends [list input $name $driver]
  }
  foreach name [dict keys $outputs] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $new_cell_names [[$iterm getInst] getName]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
    puts $ends [list output $name $loads]
  }
  close $ends
  puts "eco logic: [llength $new_cells] cells, [dict size $inputs] inputs, [dict size $outputs] outputs"
  exit 0
}

# The new logic as synthesized onto the spare types
set mapped {}
set aliases {}
set constants {}
set source [open [setting ECO_MAPPED]]
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lappend mapped [lrange $line 1 end]
    }
    alias {
      lappend aliases [lindex $line 1] [lindex $line 2]
    }
    const {
      lappend constants [lindex $line 1] [lindex $line 2]
    }
    default {
      flow_fail "unexpected line in [setting ECO_MAPPED]: $line"
    }
  }
}
close $source

# A mapped net that only passes an input of the new logic on is read as that
# input, so that the spare choice sees its loads on the input's net. Left
# apart, the eight loads of such a net joined u_ptr_generator.carry_valid
# only after the choice, unsplit, and sign-off found fanout 14 on it (run
# closure-1-3).
set alias_of {}
foreach {out in} $aliases {
  dict set alias_of $out $in
}
set mapped [lmap cell $mapped {
  lassign $cell name master pins
  set renamed {}
  foreach {pin net} $pins {
    if {[dict exists $alias_of $net]} {
      set net [dict get $alias_of $net]
    }
    lappend renamed $pin $net
  }
  list $name $master $renamed
}]

# The edit's own cells of new logic go; their boundary nets stay
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc mapped_net {name} {
  if {[dict exists $::flop_outputs $name]} {
    return [dict get $::flop_outputs $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_$name"]
    if {$net eq "NULL"} {
      set net [$::block findNet "eco_$name"]
    }
  }
  return $net
}

# Each mapped cell's place: the middle of the placed cells on its nets, or of
# the mapped cells already placed beside it
set wanted_at {}
set mapped_names {}
foreach cell $mapped {
  dict set mapped_names [lindex $cell 0] 1
}
set net_cells {}
foreach cell $mapped {
  lassign $cell name master pins
  foreach {pin net} $pins {
    dict lappend net_cells $net $name
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set found 0
  foreach cell $mapped {
    lassign $cell name master pins
    if {[dict exists $wanted_at $name]} continue
    set xs {}
    set ys {}
    foreach {pin netname} $pins {
      set net [$block findNet $netname]
      if {$net ne "NULL" && [llength [$net getITerms]] <= $eco_neighbour_fanout} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst isPlaced] && ![is_spare $inst]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {$pass > 0} {
        foreach other [dict get $net_cells $netname] {
          if {$other ne $name && [dict exists $wanted_at $other]} {
            lassign [dict get $wanted_at $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs]} {
      dict set wanted_at $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      incr found
    }
  }
  if {[dict size $wanted_at] == [llength $mapped]} break
}
if {[dict size $wanted_at] < [llength $mapped]} {
  flow_fail "[expr {[llength $mapped] - [dict size $wanted_at]}] mapped cells connect to nothing placed"
}

set wanted_report [open $report_dir/eco_wanted.txt w]
foreach cell $mapped {
  lassign [dict get $wanted_at [lindex $cell 0]] x y
  puts $wanted_report [format "%s %s %.1f %.1f" [lindex $cell 0] [lindex $cell 1] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name point} $flop_points {
  if {$point eq ""} continue
  lassign $point x y
  puts $wanted_report [format "%s %s %.1f %.1f" $name $spare_flop_master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $wanted_report
if {[setting ECO_PHASE] eq "measure"} {
  exit 0
}

# Spares for the mapped cells, chosen on a timing estimate with the base's
# times at the ends of the new logic. The choice may also split a net that
# one driver can't carry with a spare buffer.
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set problem_path $report_dir/eco_assign_problem.txt
set problem [open $problem_path w]
foreach cell $mapped {
  lassign $cell name master pins
  lassign [dict get $wanted_at $name] wx wy
  puts $problem [join [concat cell $name $master [um $wx] [um $wy] $pins] " "]
}
dict for {master insts} $spares_by_master {
  foreach inst $insts {
    if {![spare_is_free $inst]} continue
    set box [$inst getBBox]
    puts $problem [join [list spare [$inst getName] $master [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] " "]
  }
}
# SRAMs, which the new wires below Metal5 must go round
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $problem [join [list macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] " "]
}
set exported {}
proc export_net {problem name net} {
  if {[dict exists $::exported $name] || $net eq "NULL"} {
    return
  }
  dict set ::exported $name 1
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    # names keep their escapes, as the cell lines and the times file have them
    puts $problem [join [list pin $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $direction {*}[pin_point $iterm]] " "]
  }
}
foreach cell $mapped {
  foreach {pin netname} [lindex $cell 2] {
    if {[dict exists $flop_outputs $netname]} {
      export_net $problem $netname [dict get $flop_outputs $netname]
    } else {
      export_net $problem $netname [$block findNet $netname]
    }
  }
}
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $exported $name]} continue
  export_net $problem $name $net
  puts $problem "check $name"
}
close $problem

set assign_path $report_dir/eco_assign.txt
set earlier {}
if {[file exists $assign_path]} {
  file copy -force $assign_path $report_dir/eco_assign_earlier.txt
  set earlier [list $report_dir/eco_assign_earlier.txt]
}
if {[catch {exec python3 flow/eco_assign.py $problem_path [setting ECO_LIBERTY] [setting ECO_LOGIC_TIMES] $assign_path {*}$earlier} message]} {
  flow_fail "spare choice: $message"
}
puts $message

set choice {}
set mapped {}
set buffer_moves {}
set source [open $assign_path]
while {[gets $source line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    "#" {}
    cell {
      lassign $words kind name master spare_name
      set spare [$block findInst $spare_name]
      if {$spare eq "NULL" || ![spare_is_free $spare]} {
        flow_fail "the spare choice names $spare_name, which is not a free spare"
      }
      lappend mapped [list $name $master [lrange $words 4 end]]
      dict set choice $name $spare
      dict set spares_taken $spare_name 1
      if {![dict exists $wanted_at $name]} {
        dict set wanted_at $name [$spare getLocation]
      }
    }
    move {
      lappend buffer_moves [lrange $words 1 end]
    }
    default {
      flow_fail "unexpected line in $assign_path: $line"
    }
  }
}
close $source

set spare_lines {}
set used_by_master {}
foreach cell $mapped {
  lassign $cell name master pins
  if {![dict exists $choice $name]} {
    flow_fail "no free spare $master left for $name"
  }
  set spare [dict get $choice $name]
  dict incr used_by_master $master
  foreach {pin netname} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "spare [$spare getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [mapped_net $netname]
    $iterm connect $net
    touch $net
  }
  lassign [$spare getLocation] x y
  lassign [dict get $wanted_at $name] wx wy
  set nets [lmap iterm [$spare getITerms] {expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]
  lappend spare_lines [format "%s %s at %.1f %.1f for %s, %.1f um from its place, on %s" [$spare getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name [expr {(abs($x - $wx) + abs($y - $wy)) / double($dbu)}] [join $nets ,]]
}

# Loads that the choice moved onto a spare buffer's net
foreach entry $buffer_moves {
  lassign $entry inst_name pin_name net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow_fail "$inst_name has no pin $pin_name"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [mapped_net $net_name]
  $iterm connect $net
  touch $net
}

# A boundary net that the mapping drives straight from another
foreach {out in} $aliases {
  if {![dict exists $flop_outputs $out] && [$block findNet $out] eq "NULL" && [$block findNet "eco_$out"] eq "NULL"} continue
  set from [mapped_net $out]
  set to [mapped_net $in]
  if {[llength [$from getBTerms]]} {
    flow_fail "alias of port net $out"
  }
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

# A boundary net of constant value: a one from a free spare inverter, whose
# input stays tied low, and a zero from the nearest spare tie with room
proc tie_room {net} {
  return [expr {$::tie_loads_max - ([llength [$net getITerms]] - 1)}]
}
set constant_sources 0
foreach {out value} $constants {
  set from [mapped_net $out]
  if {[llength [$from getBTerms]]} {
    flow_fail "constant $value on $out, which is not an inner net of the design"
  }
  set loads [lmap iterm [$from getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set point [centroid [lmap iterm $loads {[$iterm getInst] getName}]]
  if {$point eq ""} {
    flow_fail "constant net $out feeds no placed cell"
  }
  if {$value eq "1"} {
    set spare [nearest_free_spare $constant_one_master $point]
    if {$spare eq ""} {
      flow_fail "no free spare $constant_one_master left for a constant one"
    }
    dict set spares_taken [$spare getName] 1
    set to [odb::dbNet_create $block "eco_one_[incr constant_sources]"]
    [$spare findITerm Y] connect $to
    lassign [$spare getLocation] x y
    lappend spare_lines [format "%s %s at %.1f %.1f for a constant one on %s, on %s" [$spare getName] $constant_one_master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $out [$to getName]]
  } else {
    set to ""
    set best_distance 0
    lassign $point px py
    foreach inst [$block getInsts] {
      if {![is_spare $inst] || ![string match $tie_low_master [[$inst getMaster] getName]]} continue
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [tie_room $net] < [llength $loads]} continue
      lassign [$inst getLocation] x y
      set gap [expr {abs($x - $px) + abs($y - $py)}]
      if {$to eq "" || $gap < $best_distance} {
        set to $net
        set best_distance $gap
      }
    }
    if {$to eq ""} {
      flow_fail "no spare tie with room for [llength $loads] loads"
    }
    lappend spare_lines "tie net [$to getName] for a constant zero on $out"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

# Antenna diodes: a new wire that an earlier round found too long for a gate
# gets the nearest free spare diode beside that gate
set diodes 0
if {[info exists ::env(ECO_DIODES)] && [file exists $::env(ECO_DIODES)]} {
  set source [open $::env(ECO_DIODES)]
  while {[gets $source line] >= 0} {
    if {$line eq ""} continue
    lassign $line netname gate
    set net [$block findNet $netname]
    set sink [$block findInst $gate]
    if {$net eq "NULL" || $sink eq "NULL"} {
      puts "eco: no net $netname or cell $gate for a diode"
      continue
    }
    set diode [nearest_free_spare $antenna_diode [$sink getLocation]]
    if {$diode eq ""} {
      flow_fail "no free spare diode left for $netname"
    }
    dict set spares_taken [$diode getName] 1
    [$diode findITerm $antenna_diode_pin] connect $net
    touch $net
    incr diodes
    lassign [$diode getLocation] x y
    lappend spare_lines [format "%s %s at %.1f %.1f for the antenna of %s at %s" [$diode getName] $antenna_diode \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $netname $gate]
  }
  close $source
}

# Nets that feed nothing are cut off at their driver. The cells that the
# change leaves unread keep their place and their inputs.
set cut 0
set gone {}
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    dict set gone $name 1
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    flow_fail "net $name has $loads loads and no driver"
  }
  if {$drivers > 1} {
    flow_fail "net $name has $drivers drivers"
  }
  if {!$loads} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    dict set gone $name 1
    incr cut
  }
}

# Every spare input is still tied or driven
foreach masters [dict values $spares_by_master] {
  foreach inst $masters {
    foreach iterm [$inst getITerms] {
      set master [[$inst getMaster] getName]
      set open [expr {[dict exists $spare_open_inputs $master] ? [dict get $spare_open_inputs $master] : {}}]
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni $open} {
        flow_fail "input [[$iterm getMTerm] getName] of [$inst getName] floats"
      }
    }
  }
}

# The chains as they now run, for the scan shift check of the netlist
proc chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_cell)} {
      return [list cell $inst]
    }
    if {$pin eq "A" && [is_buffer [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [chain_next [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set base_report [open [setting ECO_BASE_CHAINS]]
set chain_report [open $report_dir/6_scan_chains.txt w]
while {[gets $base_report line] >= 0} {
  if {[lindex $line 0] ne "chain"} {
    puts $chain_report $line
    continue
  }
  set k [lindex $line 1]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  while {1} {
    lassign [chain_next $net] kind object
    if {$kind ne "cell"} break
    if {[[$object getMaster] getName] ne $lockup_cell} {
      lappend flops $object
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$kind ne "port" || [$object getName] ne "scan_out\[$k\]"} {
    set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    flow_fail "chain $k no longer reaches scan_out\[$k\]: it stops after [llength $flops] flops at [$net getName], which feeds $loads"
  }
  puts $chain_report "chain $k [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "eco: chain $k holds [llength $flops] flops, [lindex $line 2] before"
}
close $base_report
close $chain_report

set report [open $report_dir/eco_spares.txt w]
foreach line $spare_flop_lines {
  puts $report "flop $line"
}
foreach line $spare_lines {
  puts $report "cell $line"
}
close $report
set used_text [join [lmap {master count} $used_by_master {format "%d %s" $count $master}] ", "]
puts "eco: [llength $mapped] spare cells take the new logic ($used_text), $diodes spare diodes, [dict size $spares_taken] spares in all; $cut nets cut off"

# Held nets that blocked a new wire at a pin of the base's own cells in an
# earlier round are routed again with the edit
set released 0
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
  set source [open $::env(ECO_RELEASE)]
  while {[gets $source name] >= 0} {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} continue
    touch $net
    incr released
    lappend spare_lines "released $name"
  }
  close $source
}

# The touched nets lose their wires and are routed again; every other wire
# stays as it is
set routed_report [open $report_dir/eco_routed.txt w]
dict for {name net} $touched {
  puts $routed_report $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $routed_report

# Every net that the edit changed: those routed again, and those cut off
# or taken out, which the base has and this revision lacks
set nets_report [open $report_dir/eco_nets.txt w]
foreach name [dict keys $touched] {
  puts $nets_report $name
}
foreach name [dict keys $gone] {
  if {[dict exists $base_nets $name]} {
    puts $nets_report $name
  }
}
close $nets_report
puts "eco: [dict size $touched] nets to route, $released of them held nets released, [dict size $gone] nets gone"

check_placement
write_def $flow_dir/12_eco_edit.def
write_verilog $flow_dir/12_eco_edit.v
