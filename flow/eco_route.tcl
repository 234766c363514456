# Metal-only ECO, routing: only the nets that the edit touched are routed.
# The router also moves the wires of neighbouring nets and clock trunks where
# it finds them in the way, so in this session every other routed net is
# made special, with its wires as special wires that the router only avoids.
# A touched net brings the base wiring that still joins its pins
# (flow/eco_keep.py), and the router goes on from it. The new wires are then
# spliced into the edited design, whose other nets keep the wiring of the
# base exactly.

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/floorplan.tcl
source flow/settings/eco_revision.tcl

read_kit
read_def [setting ECO_EDIT_DEF]
set block [ord::get_db_block]

set touched {}
set source [open [setting ECO_NETS]]
while {[gets $source name] >= 0} {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    flow_fail "touched net $name is not in [setting ECO_EDIT_DEF]"
  }
  dict set touched $name 1
}
close $source

# Held nets: each wire shape becomes a special box on the same layer or via
set held 0
set held_nets {}
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: $held nets held with $boxes shapes, [dict size $touched] nets to route"

# Wire shapes of a net, each as a via with its place or a box on a layer
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend found [list via $via {*}[$shape getViaXY]]
    } else {
      lappend found [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# Metal5 and Via4 of the touched nets
set upper_layer [[ord::get_db_tech] findLayer $eco_upper_layer]
proc upper_shapes {nets} {
  set found {}
  foreach net $nets {
    foreach item [wire_shapes $net] {
      lassign $item kind object
      if {$kind eq "via" && $::upper_layer in [list [$object getBottomLayer] [$object getTopLayer]]} {
        dict incr found [list [$net getName] [$object getName] {*}[lrange $item 2 end]]
      } elseif {$kind eq "box" && $object eq $::upper_layer} {
        dict incr found [list [$net getName] {*}[lrange $item 2 end]]
      }
    }
  }
  return $found
}
set touched_nets [lmap name [dict keys $touched] {$block findNet $name}]
set upper_before [upper_shapes $touched_nets]

# Via4 blocked but at its cuts in the design, held, touched or supply
set cut_layer [[ord::get_db_tech] findLayer $eco_upper_cut]
set cuts [open $report_dir/12_eco_route_cuts.txt w]
set cut_count 0
proc write_cuts {cuts via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::cut_layer} {
      puts $cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      incr ::cut_count
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        write_cuts $cuts $via {*}[$box getViaXY]
      }
    }
  }
}
foreach net $touched_nets {
  foreach item [wire_shapes $net] {
    if {[lindex $item 0] eq "via"} {
      write_cuts $cuts {*}[lrange $item 1 end]
    }
  }
}
close $cuts
set die [$block getDieArea]
exec [setting ECO_LAYOUT_PYTHON] flow/free_area.py $eco_cut_clearance [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
  $report_dir/12_eco_route_cuts.txt $report_dir/12_eco_route_cut_block.txt
set blockages {}
set source [open $report_dir/12_eco_route_cut_block.txt]
while {[gets $source line] >= 0} {
  lappend blockages [odb::dbObstruction_create $block $cut_layer {*}$line]
}
close $source
puts "eco route: [dict size $upper_before] Metal5 and Via4 shapes on touched nets, $cut_count Via4 cuts kept clear of [llength $blockages] blockages"

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion
# Later rounds give the router more iterations, for violations between new
# wires alone
set iterations [expr {min($eco_route_iterations + 2 * ([setting ECO_ROUND] - 1), 3 * $eco_route_iterations)}]
detailed_route -output_drc $report_dir/12_eco_route_drc.rpt -droute_end_iter $iterations

# What the router could not close, and the antenna rules on the new wires,
# for the next round to choose other spares or add diodes
set markers 0
if {[file exists $report_dir/12_eco_route_drc.rpt]} {
  set drc [open $report_dir/12_eco_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
set antennas [check_antennas -report_file $report_dir/12_eco_route_antenna.txt]
puts "eco route: $markers violations, $antennas antenna violations"

# Metal5 and Via4 of the touched nets that the router moved, and new ones
set upper_after [upper_shapes $touched_nets]
set moved 0
set added 0
dict for {key count} $upper_before {
  set left [expr {[dict exists $upper_after $key] ? [dict get $upper_after $key] : 0}]
  incr moved [expr {max(0, $count - $left)}]
}
dict for {key count} $upper_after {
  set had [expr {[dict exists $upper_before $key] ? [dict get $upper_before $key] : 0}]
  incr added [expr {max(0, $count - $had)}]
}
puts "eco route: $moved Metal5 and Via4 shapes of touched nets moved, $added new"

set unrouted {}
dict for {name flag} $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  flow_fail "[llength $unrouted] touched nets have no wires: [lrange $unrouted 0 9]"
}
# Held nets whose wires stand at a violation, which the report leaves
# unnamed, for the next round to route again with the edit
set blockers {}
set places {}
if {[file exists $report_dir/12_eco_route_drc.rpt]} {
  set drc [open $report_dir/12_eco_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend places [list [expr {round(($x0 - 0.3) * 1000)}] [expr {round(($y0 - 0.3) * 1000)}] [expr {round(($x1 + 0.3) * 1000)}] [expr {round(($y1 + 0.3) * 1000)}] $layer]
    }
  }
  close $drc
}
if {[llength $places]} {
  foreach net $held_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
        foreach place $places {
          lassign $place px0 py0 px1 py1 player
          if {($layer eq "" || $layer eq $player) && [$box xMin] <= $px1 && [$box xMax] >= $px0 && [$box yMin] <= $py1 && [$box yMax] >= $py0} {
            dict set blockers [$net getName] 1
          }
        }
      }
    }
  }
}
# The held nets on the pins of cells at a violation, whose wires may take
# the only way into a pin that a new wire needs
set held_names {}
foreach net $held_nets {
  dict set held_names [$net getName] 1
}
foreach place $places {
  lassign $place px0 py0 px1 py1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $px1 || [$box xMax] < $px0 || [$box yMin] > $py1 || [$box yMax] < $py0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $held_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        dict set blockers [$net getName] 1
      }
    }
  }
}

set report [open [setting ECO_BLOCKERS] w]
foreach name [dict keys $blockers] {
  puts $report $name
}
close $report

# Only the new wires leave this session. Some held shapes (patches of odd
# size) cannot be written as special wires, so they go first.
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_def [setting ECO_ROUTE_DEF]
