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

set groups {}
foreach {name pin old new} $moves {
  dict lappend groups $old $name $pin $new
}
set redrives {}
set kept_moves {}
dict for {old group} $groups {
  set news [lsort -unique [lmap {name pin new} $group {set new}]]
  set new [lindex $news 0]
  set take 0
  if {[llength $news] == 1 && ![string match "port:*" $old] && ([dict exists $added_names [driver_cell $new]] || [dict exists $remastered [driver_cell $new]])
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
  if {$take} {
    lappend redrives $old $new $net
    puts "eco: $new takes over the net of $old ([expr {[llength $group] / 3}] loads)"
  } else {
    foreach {name pin new} $group {
      lappend kept_moves $name $pin $new
    }
  }
}
set moves $kept_moves

# New cells, with a net on each output
foreach entry $edit {
  if {[lindex $entry 0] ne "add"} continue
  lassign $entry kind name master pins
  set plain_flop [dict exists $scan_masters $master]
  if {$plain_flop} {
    set master [dict get $scan_masters $master]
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
  if {$plain_flop} {
    lappend new_flops $inst
  }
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
  if {[dict exists $redriven $name]} continue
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
  set inst [$block findInst $name]
  foreach {pin driver} $pins {
    connect_pin $inst $pin $driver
  }
}
foreach {name pin new} $moves {
  connect_pin [find_inst $name] $pin $new
}


# Cells that the edit takes out, the old cells of a changed function, and the
# buffers and rebuilt logic behind them go once nothing reads them. Logic that the repairs made
# from the frozen netlist may still read such a cell, and then it stays.
set removable {}
foreach entry $edit {
  if {[lindex $entry 0] in {remove master}} {
    dict set removable [lindex $entry 1] 1
  }
}
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set removed 0
set idle 1
while {$idle} {
  set idle 0
  set candidates [dict keys $removable]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $base_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && ![string match "clkbuf*" [$inst getName]] && ![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        lappend candidates [$inst getName]
      }
    }
  }
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    # Spares and their ties drive nothing by design and stay
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and goes"
    odb::dbInst_destroy $inst
    incr removed
    set idle 1
  }
}
dict for {name flag} $removable {
  if {[$block findInst $name] ne "NULL"} {
    puts "eco: $name stays, since logic of the repairs still reads it"
  }
}

# A new cell starts at the middle of the cells it connects to
proc place_near_neighbours {inst} {
  set xs {}
  set ys {}
  foreach fanout [list $::eco_neighbour_fanout 1000000] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $fanout} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} break
  }
  if {[llength $xs] == 0} {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"}}]
    flow_fail "new cell [$inst getName] connects to no placed cell ($nets)"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  # The middle can fall on a macro, so the cell starts at the neighbour
  # nearest to it
  set best 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    if {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y) < abs([lindex $xs $best] - $x) + abs([lindex $ys $best] - $y)} {
      set best $i
    }
  }
  $inst setLocation [lindex $xs $best] [lindex $ys $best]
  $inst setPlacementStatus PLACED
}
# A new cell whose neighbours are all new waits for a later round
set unplaced [llength $new_cells]
while {$unplaced} {
  foreach inst $new_cells {
    if {![$inst isPlaced]} {
      catch {place_near_neighbours $inst}
    }
  }
  set left [llength [lmap inst $new_cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
  if {$left == $unplaced} break
  set unplaced $left
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    flow_fail "new cell [$inst getName] connects to no placed cell"
  }
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) starts at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# New flops: the nearest clock leaf of their clock with room, the scan enable
# of that leaf's flops, and a place in the chain after the nearest flop of the
# same clock
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The scan input that a flop's output feeds directly, if any
proc chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $flop} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set synthesized_clocks [synth_clock_sources [setting ECO_NETLIST] [lmap flop $new_flops {$flop getName}]]
set clock_lines {}
set clock_mismatches 0
set joined {}
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {![dict exists $scan_cells [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [clock_root $leaf] ne $root} continue
    set added [expr {[dict exists $joined [$leaf getName]] ? [dict get $joined [$leaf getName]] : 0}]
    if {[llength [$leaf getITerms]] - 1 + $added >= $eco_leaf_sinks} continue
    set gap [distance $flop $inst]
    if {$best ne "" && $gap >= $best_distance} continue
    if {[chain_successor $inst] eq ""} continue
    set best $inst
    set best_distance $gap
  }
  if {$best eq ""} {
    flow_fail "no clock leaf with room for [$flop getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  touch [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  touch $leaf
  dict incr joined [$leaf getName]

  # The leaf must hang on the gate or port that the synthesized netlist
  # clocks the flop from
  lassign [clock_leaf_line $flop $leaf [dict get $synthesized_clocks [plain_name [$flop getName]]]] same line
  puts "eco clock: $line"
  lappend clock_lines $line
  if {!$same} {
    incr clock_mismatches
  }

  set enable [[$best findITerm SCE] getNet]
  [$flop findITerm SCE] connect $enable
  touch $enable

  # The flop takes the chain from the neighbour's output
  set successor [chain_successor $best]
  set chain_net [[$best findITerm Q] getNet]
  set q [$flop findITerm Q]
  $successor disconnect
  $successor connect [$q getNet]
  [$flop findITerm SCD] connect $chain_net
  touch $chain_net
  touch [$q getNet]
  puts "eco: [$flop getName] on leaf [$leaf getName], in the chain after [$best getName]"
}

set clock_report [open $report_dir/eco_clock_leaves.txt w]
foreach line $clock_lines {
  puts $clock_report $line
}
close $clock_report
if {$clock_mismatches} {
  flow_fail "$clock_mismatches new flops joined a clock leaf of another source, see $report_dir/eco_clock_leaves.txt"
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

puts "eco: [expr {[llength $new_cells] - [llength $changed_cells]}] cells added ([llength $new_flops] flops), [llength $changed_cells] changed, $removed removed, [dict size $touched] nets touched"

# Only the new cells move: the rest is locked while the placer makes room
proc legalize_except {kept} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
set frozen_masters [cell_masters]
foreach inst $new_cells {
  dict unset frozen_masters [$inst getName]
}
legalize_except $frozen_masters
check_placement

global_route -start_incremental
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/12_eco_revision_route_drc.rpt

proc extracted_timing {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting KIT_RC_RULES]
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
  report_timing_summary $name
}
extracted_timing 12_eco_revision_edit

# The change must not cost the signed-off slack. Where it does, the paths are
# repaired on the extracted wires, routed and extracted again, round by round.
# Only the repairs' new and resized cells move.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: after the edit setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
# The repairs size cells and swap their pins, and add no cells but the
# buffers that slew, capacitance and fanout need, so that the change keeps
# within the cells that the ECO may add or move
set round 0
while {($setup_slack < $eco_revision_setup_floor || $hold_slack < $eco_revision_hold_floor) && [incr round] <= $eco_revision_rounds} {
  set before [cell_masters]
  global_route -start_incremental
  repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
  if {$setup_slack < $eco_revision_setup_floor} {
    repair_timing -setup -setup_margin $eco_revision_setup_floor -sequence $eco_revision_setup_moves
  }
  if {$hold_slack < $eco_revision_hold_floor} {
    repair_timing -hold -hold_margin $eco_revision_hold_floor
  }
  legalize_except $before
  global_route -end_incremental
  detailed_route -output_drc $report_dir/12_eco_revision_route_drc.rpt
  extracted_timing 12_eco_revision_round_$round
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts [format "eco: after repair round %d setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
}

filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $report_dir/12_eco_revision_drc.rpt
set markers 0
set drc [open $report_dir/12_eco_revision_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $report_dir/12_eco_revision_antenna.txt]
puts "router check: $markers violations, $antennas antenna violations"

check_supplies -grid
extracted_timing 12_eco_revision

save_stage 12_eco_revision
write_verilog $flow_dir/12_eco_revision.v

set problems {}
if {$markers > 0} {
  lappend problems "the router check found $markers violations"
}
if {$antennas > 0} {
  lappend problems "$antennas nets break the antenna rules"
}
if {[llength $problems]} {
  flow_fail [join $problems "; "]
}
