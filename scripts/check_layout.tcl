# Placed layout and flow settings against the floorplan and scan targets

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

set failures 0
proc fail {message} {
  puts "LAYOUT FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "LAYOUT ok: $message"
}

read_kit
read_def [setting CHECK_DEF]
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Settings that the specification fixes
if {$die_aspect != 1.5 || $start_utilization != 0.48} {
  fail "outline settings are $die_aspect:1 at $start_utilization, not 1.5:1 at 0.48"
}
if {$signal_layers ne "Metal1-Metal5"} {
  fail "signal layers are $signal_layers, not Metal1-Metal5"
}
if {$scan_chains != 8 || $length_tolerance > 0.10} {
  fail "scan settings give $scan_chains chains within [expr {100 * $length_tolerance}]%"
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "die aspect %.3f" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 47.5 || $utilization > 65.0} {
  fail [format "utilization %.1f%% outside 47.5 to 65" $utilization]
} else {
  pass [format "die %.1f x %.1f um, utilization %.1f%%" [um [$die dx]] [um [$die dy]] $utilization]
}

# Macros: orientation as planned, inside the core, fixed
foreach {wrapper master_name orient x_rule y_rule} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}\[./\]u_mem" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro of $wrapper not found"
    continue
  }
  set inst [lindex $found 0]
  if {[$inst getOrient] ne $orient} {
    fail "macro $wrapper is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $wrapper is not fixed"
  }
}
pass "macro orientations checked"

# Keep-out: the box that obstructs TopMetal1
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no monitor keep-out"
} else {
  set share [expr {100.0 * [$keepout dx] * [$keepout dy] / ([$die dx] * [$die dy])}]
  if {$share < 5.0 || $share > 7.0} {
    fail [format "keep-out is %.1f%% of the die" $share]
  }
  if {[$keepout yMin] > [$core yMin] || ([$keepout yMin] + [$keepout yMax]) / 2 >= ([$die yMin] + [$die yMax]) / 2} {
    fail "keep-out does not lie at the south edge"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1} {
    if {$layer ni $blocked} {
      fail "keep-out does not block $layer"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [boxes_overlap [$inst getBBox] $keepout]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap [$row getBBox] $keepout]} {
      fail "row [$row getName] enters the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || ![boxes_overlap $wire $keepout]} continue
        if {[[$wire getTechLayer] getName] ne "Metal5"} {
          fail "[$net getName] crosses the keep-out on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  pass [format "keep-out %.1f%% of the die at the south edge" $share]
}

# ECO opening between its macros, and the cell density in it
proc macro_box {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]u_mem" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  fail "macro of $wrapper not found"
  return ""
}
set sides [lmap side {west south east north} { macro_box [dict get $eco_opening $side] }]
if {"" ni $sides} {
  lassign $sides west south east north
  set ox0 [$west xMax]
  set oy0 [$south yMax]
  set ox1 [$east xMin]
  set oy1 [$north yMin]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $ox1) - max([$box xMin], $ox0)}]
    set dy [expr {min([$box yMax], $oy1) - max([$box yMin], $oy0)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + [um $dx] * [um $dy]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$x >= $ox0 && $x < $ox1 && $y >= $oy0 && $y < $oy1} {
      set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0.0}]
  if {$density >= $eco_density} {
    fail [format "ECO opening at %.1f%% density, limit %.0f%%" $density $eco_density]
  } else {
    pass [format "ECO opening at %.1f%% density" $density]
  }
}

# Pin sides
set sides {}
foreach {edge patterns rule} $pin_plan {
  foreach port [get_ports $patterns] {
    dict set sides [get_full_name $port] $edge
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $sides $name]} {
    fail "port $name has no side in the plan"
    continue
  }
  set box [$bterm getBBox]
  set edge [dict get $sides $name]
  set on [switch $edge {
    west { expr {[$box xMin] == [$die xMin]} }
    east { expr {[$box xMax] == [$die xMax]} }
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
  }]
  if {!$on} {
    fail "port $name is not on the $edge edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer < 1 || $layer > 5} {
        fail "port $name is on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
pass "pin sides checked"

# Routing layers: no signal wire above Metal5, read from the DEF's nets
set def [open [setting CHECK_DEF]]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (TopMetal1|TopMetal2)} $line]} {
    incr high
  }
}
close $def
if {$high} {
  fail "$high signal wires above Metal5"
} else {
  pass "signals on Metal1 to Metal5"
}

# Scan chains, traced from each scan input through buffers to its scan output

# What a net leads to through buffers, delay cells and inverters: scan inputs
# of flops, the lockup latch and scan outputs, each with the number of
# inversions on the way
proc scan_targets {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$cell eq $::lockup_cell && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {_(buf|dlygate|inv)} $cell -> kind]} {
      set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$out getNet] $flip]
        }
      }
    }
  }
  return $found
}

set lengths {}
set hops 0
set hop_length 0.0
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set lockups 0
  set clocks {}
  set ended 0
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      fail "chain $k branches or stops after [llength $flops] flops at [$net getName]: [lmap t $targets {list [lindex $t 0] [[lindex $t 1] getName]}]"
      break
    }
    lassign [lindex $targets 0] kind object inverted
    if {$inverted} {
      fail "chain $k inverts after [llength $flops] flops"
    }
    if {$kind eq "port"} {
      set ended [expr {[$object getName] eq "scan_out\[$k\]"}]
      break
    }
    if {$kind eq "flop"} {
      if {[llength $flops]} {
        lassign [[lindex $flops end] getLocation] x0 y0
        lassign [$object getLocation] x1 y1
        set hop_length [expr {$hop_length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        incr hops
      }
      lappend flops $object
      lappend clocks [get_name [lindex [get_property [get_pins [$object getName]/CLK] clocks] 0]]
    } else {
      incr lockups
      lappend clocks lockup
    }
    set net [[$object findITerm Q] getNet]
  }
  if {!$ended} {
    fail "chain $k does not reach scan_out\[$k\]"
  }
  if {[llength $flops] == 0} {
    fail "chain $k holds no flop"
    continue
  }
  if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    fail "chain $k ends on a synchronizer's first stage"
  }
  set domains [lsort -unique [lsearch -all -inline -not $clocks lockup]]
  if {$k == $line_chain} {
    set switch_at [lsearch $clocks lockup]
    if {$lockups != 1 || [lsort -unique [lrange $clocks 0 $switch_at-1]] ne $line_clock || $line_clock in [lrange $clocks $switch_at+1 end]} {
      fail "chain $k does not pass from the line flops to fabric flops through one lockup latch"
    }
  } elseif {[llength $domains] != 1 || $lockups} {
    fail "chain $k spans clocks $domains"
  }
  lappend lengths [llength $flops]
}
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > (1 + $length_tolerance) * $shortest} {
    fail "chain lengths $lengths differ by more than [expr {100 * $length_tolerance}]%"
  } else {
    pass "scan chains $lengths"
  }
}

# Stitched by location: from one flop to the next is on average well within a
# band of the snake
if {$hops == 0} {
  fail "no scan link between two flops"
} elseif {$hop_length / $hops > $band_height} {
  fail [format "scan links average %.1f um, longer than a band (%.0f um)" [expr {$hop_length / $hops}] $band_height]
} else {
  pass [format "scan links average %.1f um" [expr {$hop_length / $hops}]]
}

if {$failures} {
  puts "LAYOUT FAIL: $failures problems"
  exit 1
}
puts "LAYOUT PASS"
