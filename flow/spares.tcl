# Spare cells for a metal-only ECO, fixed before global placement

source flow/common.tcl
source flow/settings/spares.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl

load_checkpoint 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} {
  expr {int(round($value * $::dbu))}
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# Free rows

set site_width 0
set row_height 0
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_levels [lsort -integer [dict keys $row_spans]]
set site_origin [expr {[[[lindex [$block getRows] 0] getBBox] xMin] % $site_width}]

set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
proc take_box {x0 y0 x1 y1} {
  foreach y $::row_levels {
    if {$y + $::row_height > $y0 && $y < $y1} {
      take $y $x0 $x1
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Global placement keeps the strip south of the lower store row empty from
# its west end to the middle of its eastern macro, so no spare goes there
set core [$block getCoreArea]
set row_west [[wrapped_macro $block $south_row_west] getBBox]
set row_east [[wrapped_macro $block $south_row_east] getBBox]
take_box [$row_west xMin] [$core yMin] [expr {([$row_east xMin] + [$row_east xMax]) / 2}] [$row_east yMin]

proc free_spans {y} {
  set free {}
  foreach span [dict get $::row_spans $y] {
    set pieces [list $span]
    if {[dict exists $::taken $y]} {
      foreach used [dict get $::taken $y] {
        lassign $used u0 u1
        set left {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$u1 <= $p0 || $u0 >= $p1} {
            lappend left $piece
            continue
          }
          if {$u0 > $p0} {
            lappend left [list $p0 $u0]
          }
          if {$u1 < $p1} {
            lappend left [list $u1 $p1]
          }
        }
        set pieces $left
      }
    }
    lappend free {*}$pieces
  }
  return $free
}

proc intersect_spans {a b} {
  set common {}
  foreach p $a {
    lassign $p a0 a1
    foreach q $b {
      lassign $q b0 b1
      set c0 [expr {max($a0, $b0)}]
      set c1 [expr {min($a1, $b1)}]
      if {$c1 > $c0} {
        lappend common [list $c0 $c1]
      }
    }
  }
  return $common
}

# The nearest place to (cx, cy) where rows y, y+h, ... each have room for
# the given width from one x, inside the box. Returns {x y} or {}.
proc find_place {width rows cx cy box} {
  lassign $box bx0 by0 bx1 by1
  set best {}
  set best_cost 1e18
  foreach y $::row_levels {
    set top [expr {$y + $rows * $::row_height}]
    if {$y < $by0 || $top > $by1} continue
    set dy [expr {abs(($y + $top) / 2.0 - $cy)}]
    if {$dy >= $best_cost} continue
    set spans {{-1000000000 1000000000}}
    for {set k 0} {$k < $rows} {incr k} {
      set level [expr {$y + $k * $::row_height}]
      if {![dict exists $::row_spans $level]} {
        set spans {}
        break
      }
      set spans [intersect_spans $spans [free_spans $level]]
    }
    foreach span $spans {
      lassign $span s0 s1
      set s0 [expr {max($s0, $bx0)}]
      set s1 [expr {min($s1, $bx1)}]
      set s0 [expr {$::site_origin + int(ceil(double($s0 - $::site_origin) / $::site_width)) * $::site_width}]
      if {$s1 - $s0 < $width} continue
      set x [expr {int(round(($cx - $width / 2.0 - $s0) / $::site_width)) * $::site_width + $s0}]
      set x [expr {max($s0, min($x, $s0 + (($s1 - $s0 - $width) / $::site_width) * $::site_width))}]
      set cost [expr {$dy + abs($x + $width / 2.0 - $cx)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Nets of the spare flops. They are working scan flops, so that the scan
# stitch and the clock tree take them like any other.

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  flow_fail "port $scan_enable_port has no net"
}

# A synchronizer's output stage, through its test-mode mux, to the net that
# resets most of the ordinary flops of its clock
proc reset_net {unit clock_net} {
  set stage ""
  foreach inst [$::block getInsts] {
    if {[string match "${unit}.sync*" [$inst getName]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    flow_fail "no output stage in $unit"
  }
  set best ""
  set best_count 0
  set seen {}
  set front [list [[$stage findITerm Q] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set resets 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [$clock getNet] eq $clock_net
                  && ![string match "${unit}.*" [$inst getName]]} {
          incr resets
        }
      }
      if {$resets > $best_count} {
        set best $net
        set best_count $resets
      }
    }
    set front $next
  }
  if {$best eq ""} {
    flow_fail "no flop of [$clock_net getName] is reset from $unit"
  }
  puts "spare reset on [$clock_net getName]: [$best getName], which resets $best_count flops"
  return $best
}

set clock_nets {}
set reset_nets {}
foreach {clock unit} $spare_reset_sync {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    flow_fail "clock port $clock has no net"
  }
  dict set clock_nets $clock $net
  dict set reset_nets $clock [reset_net $unit $net]
}

# Masters and the inputs to tie

lassign $spare_tie tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
  flow_fail "no cell $tie_cell"
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no cell $name"
  }
  return $master
}

proc tied_pins {master} {
  set name [$master getName]
  if {$name eq $::spare_diode} {
    return {}
  }
  if {$name eq $::spare_flop} {
    return D
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Create one cluster of spares with its ties, in rows from the nearest place
# to (cx, cy) inside the box. Cells go to the shorter row, widest first.

set spare_list {}
proc place_cluster {label masters clock cx cy box} {
  set inputs 0
  foreach name $masters {
    incr inputs [llength [tied_pins [master_of $name]]]
  }
  set tie_count [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]

  set items {}
  foreach name $masters {
    lappend items [list $name [[master_of $name] getWidth]]
  }
  for {set k 0} {$k < $tie_count} {incr k} {
    lappend items [list $::tie_cell [$::tie_master getWidth]]
  }
  set rows [lrepeat $::spare_rows {}]
  set widths [lrepeat $::spare_rows 0]
  set spacing [expr {$::spare_gap_sites * $::site_width}]
  foreach item [lsort -integer -decreasing -index 1 $items] {
    set shortest 0
    for {set k 1} {$k < $::spare_rows} {incr k} {
      if {[lindex $widths $k] < [lindex $widths $shortest]} {
        set shortest $k
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list [lindex $item 0]]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $item 1] + $spacing}]
  }
  set width [expr {[tcl::mathfunc::max {*}$widths] - $spacing}]

  set place [find_place $width $::spare_rows $cx $cy $box]
  if {$place eq ""} {
    return 0
  }
  lassign $place x0 y0

  set ties {}
  set logic {}
  set loads {}
  set index 0
  for {set k 0} {$k < $::spare_rows} {incr k} {
    set y [expr {$y0 + $k * $::row_height}]
    set x $x0
    foreach name [lindex $rows $k] {
      set master [master_of $name]
      if {$name eq $::tie_cell} {
        set inst [odb::dbInst_create $::block $master [format "%s_%s_tie%d" $::spare_prefix $label [llength $ties]]]
        lappend ties $inst
      } else {
        set short [string map {sg13g2_ ""} $name]
        set inst [odb::dbInst_create $::block $master [format "%s_%s_%s_%d" $::spare_prefix $label $short [incr index]]]
        foreach pin [tied_pins $master] {
          lappend loads [list [expr {$x + [$master getWidth] / 2}] [$inst findITerm $pin]]
        }
        if {$name eq $::spare_flop} {
          join_flop $inst $clock
        } else {
          lappend logic $inst
        }
      }
      $inst setOrient [dict get $::row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take $y $x [expr {$x + [$master getWidth] + $spacing}]
      lappend ::spare_list [list [$inst getName] $name [um $x] [um $y] $label]
      set x [expr {$x + [$master getWidth] + $spacing}]
    }
  }

  # Inputs by x, eight to a tie, and ties by x
  set ties [lsort -command by_x $ties]
  set loads [lsort -integer -index 0 $loads]
  for {set k 0} {$k < [llength $ties]} {incr k} {
    set tie [lindex $ties $k]
    set net [odb::dbNet_create $::block "[$tie getName]_net"]
    [$tie findITerm $::tie_pin] connect $net
    foreach load [lrange $loads [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
      [lindex $load 1] connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # No repair may resize or remove them. A flop stays free, since the tree
  # builder stops at a dont_touch sink.
  foreach inst $logic {
    $inst setDoNotTouch 1
  }
  return 1
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# A spare flop shifts into itself until the chains are stitched, as the scan
# swap leaves every flop
proc join_flop {inst clock} {
  [$inst findITerm CLK] connect [dict get $::clock_nets $clock]
  [$inst findITerm RESET_B] connect [dict get $::reset_nets $clock]
  [$inst findITerm SCE] connect $::scan_enable
  set q [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  [$inst findITerm Q] connect $q
  [$inst findITerm SCD] connect $q
}

# A measured place can fall on a macro or its halo: the box grows until its
# free rows hold twice the cells' width
proc room_for {box cells} {
  set need 0
  dict for {name count} $cells {
    incr need [expr {2 * $count * ([[master_of $name] getWidth] + $::spare_gap_sites * $::site_width)}]
  }
  lassign $box x0 y0 x1 y1
  for {set grow 0} {$grow <= 20} {incr grow} {
    set room 0
    foreach y $::row_levels {
      if {$y < $y0 || $y + $::spare_rows * $::row_height > $y1} continue
      foreach span [free_spans $y] {
        lassign $span s0 s1
        incr room [expr {max(0, min($s1, $x1) - max($s0, $x0))}]
      }
    }
    if {$room >= $need} {
      return [list $x0 $y0 $x1 $y1]
    }
    set step [dbu 10]
    lassign [list [expr {$x0 - $step}] [expr {$y0 - $step}] [expr {$x1 + $step}] [expr {$y1 + $step}]] x0 y0 x1 y1
  }
  flow_fail "no room near [lmap value $box {um $value}] for spares"
}

# Dense regions first, each split into clusters spread over its free rows.
# Types are dealt round the clusters, so that each holds a mix.
dict for {region entry} [concat $spare_regions $spare_measured_regions] {
  set box [lmap value [dict get $entry box] { dbu $value }]
  set box [room_for $box [dict get $entry cells]]
  lassign $box bx0 by0 bx1 by1
  set masters {}
  dict for {name count} [dict get $entry cells] {
    lappend masters {*}[lrepeat $count $name]
  }
  set clusters [expr {max(1, ([llength $masters] + $spare_cluster_cells - 1) / $spare_cluster_cells)}]

  # Centres: sample the free rows of the box, then take points far apart
  set points {}
  foreach y $row_levels {
    if {$y < $by0 || $y + $spare_rows * $row_height > $by1} continue
    foreach span [free_spans $y] {
      lassign $span s0 s1
      for {set x [expr {max($s0, $bx0)}]} {$x < min($s1, $bx1)} {incr x [dbu 10]} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points]} {
    flow_fail "region $region has no free row"
  }
  set mid_x [expr {($bx0 + $bx1) / 2.0}]
  set mid_y [expr {($by0 + $by1) / 2.0}]
  set first [lindex [lsort -real -index 2 [lmap p $points { list {*}$p [expr {hypot([lindex $p 0] - $mid_x, [lindex $p 1] - $mid_y)}] }]] 0]
  set centres [list [lrange $first 0 1]]
  while {[llength $centres] < $clusters} {
    set far {}
    set far_distance -1
    foreach p $points {
      set near 1e18
      foreach c $centres {
        set near [expr {min($near, hypot([lindex $p 0] - [lindex $c 0], [lindex $p 1] - [lindex $c 1]))}]
      }
      if {$near > $far_distance} {
        set far_distance $near
        set far $p
      }
    }
    lappend centres $far
  }

  set dealt [lrepeat $clusters {}]
  for {set k 0} {$k < [llength $masters]} {incr k} {
    set c [expr {$k % $clusters}]
    lset dealt $c [concat [lindex $dealt $c] [list [lindex $masters $k]]]
  }
  for {set c 0} {$c < $clusters} {incr c} {
    lassign [lindex $centres $c] cx cy
    set placed 0
    for {set grow 0} {$grow <= 20 && !$placed} {incr grow} {
      set step [dbu [expr {10 * $grow}]]
      set wider [list [expr {$bx0 - $step}] [expr {$by0 - $step}] [expr {$bx1 + $step}] [expr {$by1 + $step}]]
      set placed [place_cluster $region$c [lindex $dealt $c] [dict get $entry clock] $cx $cy $wider]
    }
    if {!$placed} {
      flow_fail "no room for cluster $c of region $region"
    }
  }
}

# Groups on a grid that divides the core evenly near the pitch. A grid cell
# whose rows cover less than spare_min_rows of it gets no group, since the
# groups of its neighbours serve those rows.
set group_masters {}
dict for {name count} $spare_group {
  lappend group_masters {*}[lrepeat $count $name]
}
set columns [expr {max(1, round([um [$core dx]] / $spare_pitch))}]
set lines [expr {max(1, round([um [$core dy]] / $spare_pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]

proc row_share {x0 y0 x1 y1} {
  set area 0.0
  foreach y $::row_levels {
    if {$y < $y0 || $y + $::row_height > $y1} continue
    foreach span [dict get $::row_spans $y] {
      lassign $span s0 s1
      set area [expr {$area + max(0, min($s1, $x1) - max($s0, $x0)) * double($::row_height)}]
    }
  }
  expr {$area / (double($x1 - $x0) * ($y1 - $y0))}
}

# The ECO opening is held below 50% density for the logic there. The change
# needs no spare in it, so it takes only a few groups of the grid.
set opening [list [[[wrapped_macro $block [dict get $eco_opening west]] getBBox] xMax] \
  [[[wrapped_macro $block [dict get $eco_opening south]] getBBox] yMax] \
  [[[wrapped_macro $block [dict get $eco_opening east]] getBBox] xMin] \
  [[[wrapped_macro $block [dict get $eco_opening north]] getBBox] yMin]]
lassign $opening ox0 oy0 ox1 oy1
set in_opening 0

set groups 0
set empty 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {int([$core xMin] + $i * $step_x)}]
    set y0 [expr {int([$core yMin] + $j * $step_y)}]
    set x1 [expr {int([$core xMin] + ($i + 1) * $step_x)}]
    set y1 [expr {int([$core yMin] + ($j + 1) * $step_y)}]
    set share [row_share $x0 $y0 $x1 $y1]
    if {$share < $spare_min_rows} {
      incr empty
      continue
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$cx >= $ox0 && $cx < $ox1 && $cy >= $oy0 && $cy < $oy1 && [incr in_opening] > $spare_opening_groups} {
      incr empty
      continue
    }
    if {[place_cluster [format "g%d%02d" $j $i] $group_masters fab_clk [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [list $x0 $y0 $x1 $y1]]} {
      incr groups
    } else {
      incr empty
    }
  }
}
puts "spare groups: $groups on a grid of $columns x $lines, $empty grid cells without room"

# List of spares for the check after the routed stage, and counts
set report [open $report_dir/4_spares.txt w]
foreach spare $spare_list {
  lassign $spare name master x y label
  puts $report [format "spare %s %s %.2f %.2f" $name $master $x $y]
}
close $report

set counts {}
foreach spare $spare_list {
  lassign $spare name master x y label
  set where [expr {[string match {g[0-9]*} $label] ? "grid" : [regsub {[0-9]+$} $label ""]}]
  dict incr counts "$where $master"
}
set summary [open $report_dir/4_spares_counts.txt w]
foreach key [lsort [dict keys $counts]] {
  puts $summary "$key [dict get $counts $key]"
}
close $summary
puts "spare cells: [llength $spare_list]"

global_connect
check_supplies -grid

read_constraints
check_constraints 4_spares
check_macros

save_stage 4_spares
