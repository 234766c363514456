# Floorplan

source flow/common.tcl
source flow/settings/floorplan.tcl

load_netlist $flow_dir/1_synth.v
read_constraints
check_constraints 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Area of cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the starting utilization inside a die of the given aspect:
# (aspect h - 2m)(h - 2m) = A
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set m $core_margin
set a $die_aspect
set die_estimate [expr {((1 + $a) * $m + sqrt(pow((1 + $a) * $m, 2) - $a * (4 * $m * $m - $core_target))) / $a}]

set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

# The core starts on the site grid
set margin_x [expr {ceil($m / $site_width) * $site_width}]
set margin_y [expr {ceil($m / $row_height) * $row_height}]
set core_height [expr {ceil(($die_estimate - 2 * $m) / $row_height) * $row_height}]
set core_width [expr {ceil(($a * $die_estimate - 2 * $m) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die of %.2f x %.2f um at %.0f%% from the cells" $die_width $die_height [expr {100 * $start_utilization}]]

# The frozen outline, whose core is on the site grid
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
      || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "frozen die $frozen_die puts the core off the site grid"
  }
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks on the cells' grid: sites across, rows' tracks up
set x_pitch $site_width
set y_pitch [um [[$tech findLayer Metal1] getPitch]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_pitch -x_pitch $x_pitch -y_offset $y_pitch -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

proc overlap {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# Macros, placed from the plan scaled to this die
lassign $plan_die plan_width plan_height
set scale_x [expr {$die_width / $plan_width}]
set scale_y [expr {$die_height / $plan_height}]

proc find_macro {wrapper master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}\[./\]u_mem" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch origin} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

set placed {}
foreach {wrapper master_name orient x_rule y_rule} $macro_plan {
  set inst [find_macro $wrapper $master_name]
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]

  switch [lindex $x_rule 0] {
    edge {
      lassign $x_rule - side distance
      set x [expr {$side eq "west" ? $distance : $die_width - $distance - $width}]
    }
    scaled {
      set x [expr {[lindex $x_rule 1] * $scale_x}]
    }
    after {
      lassign $x_rule - other gap
      set x [expr {[dict get $placed $other x1] + $gap}]
    }
    default {
      flow_fail "unknown x rule $x_rule for $wrapper"
    }
  }
  switch [lindex $y_rule 0] {
    edge {
      lassign $y_rule - side distance
      set y [expr {$side eq "south" ? $distance : $die_height - $distance - $height}]
    }
    after {
      lassign $y_rule - other gap
      set y [expr {[dict get $placed $other y1] + $gap}]
    }
    below {
      lassign $y_rule - other gap
      set y [expr {[dict get $placed $other y0] - $gap - $height}]
    }
    channel {
      lassign $y_rule - centre channel side
      set centre [expr {$centre * $scale_y}]
      set y [expr {$side eq "+" ? $centre + $channel / 2.0 : $centre - $channel / 2.0 - $height}]
    }
    default {
      flow_fail "unknown y rule $y_rule for $wrapper"
    }
  }

  set x [snap $x $site_width $margin_x]
  set y [snap $y $row_height $margin_y]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set placed $wrapper [dict create inst $inst orient $orient \
    x0 [um [$box xMin]] y0 [um [$box yMin]] x1 [um [$box xMax]] y1 [um [$box yMax]]]
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    flow_fail "macro [$inst getName] has no place in the plan"
  }
}
check_macros

# Monitor keep-out: no cells, no macros, and only Metal5 crossing
lassign $keepout_plan kx0 ky0 kx1 ky1
set keepout [list [expr {$kx0 * $scale_x}] [expr {$ky0 * $scale_y}] [expr {$kx1 * $scale_x}] [expr {$ky1 * $scale_y}]]
lassign $keepout kx0 ky0 kx1 ky1
set kx0 [snap $kx0 $site_width $margin_x]
set kx1 [snap $kx1 $site_width $margin_x]
set ky1 [snap $ky1 $row_height $margin_y]
set keepout [list $kx0 $ky0 $kx1 $ky1]
set keepout_entry [dict create x0 $kx0 y0 $ky0 x1 $kx1 y1 $ky1]
dict for {wrapper entry} $placed {
  if {[overlap $kx0 $kx1 [dict get $entry x0] [dict get $entry x1]] && [overlap $ky0 $ky1 [dict get $entry y0] [dict get $entry y1]]} {
    flow_fail "macro $wrapper lies in the monitor keep-out"
  }
}

# The rail on the keep-out's north edge would straddle the Metal1
# obstruction and lose its vias, so the first row above it stays empty too
odb::dbBlockage_create $block [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu [expr {$ky1 + $row_height}]]
foreach layer_name $keepout_blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}

# Halos. The pin side gets the full halo, the other sides a narrow one, and a
# gap to a neighbour or the core edge narrower than the pin halo is blocked
# whole.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Distance from a macro's side to the nearest macro or core edge facing it
proc clearance {wrapper side} {
  set self [dict get $::placed $wrapper]
  dict with self {}
  lassign $::core_box cx0 cy0 cx1 cy1
  switch $side {
    south { set best [expr {$y0 - $cy0}] }
    north { set best [expr {$cy1 - $y1}] }
    west  { set best [expr {$x0 - $cx0}] }
    east  { set best [expr {$cx1 - $x1}] }
  }
  dict for {name other} [dict merge $::placed [dict create keepout $::keepout_entry]] {
    if {$name eq $wrapper} continue
    set ox0 [dict get $other x0]
    set oy0 [dict get $other y0]
    set ox1 [dict get $other x1]
    set oy1 [dict get $other y1]
    switch $side {
      south { if {$oy1 <= $y0 && [overlap $x0 $x1 $ox0 $ox1]} { set best [expr {min($best, $y0 - $oy1)}] } }
      north { if {$oy0 >= $y1 && [overlap $x0 $x1 $ox0 $ox1]} { set best [expr {min($best, $oy0 - $y1)}] } }
      west  { if {$ox1 <= $x0 && [overlap $y0 $y1 $oy0 $oy1]} { set best [expr {min($best, $x0 - $ox1)}] } }
      east  { if {$ox0 >= $x1 && [overlap $y0 $y1 $oy0 $oy1]} { set best [expr {min($best, $ox0 - $x1)}] } }
    }
  }
  return $best
}

set blocked {}
dict for {wrapper entry} $placed {
  set pin_side [expr {[dict get $entry orient] eq "MX" ? "north" : "south"}]
  dict with entry {}
  foreach side {south north west east} {
    set gap [clearance $wrapper $side]
    set depth [expr {$side eq $pin_side ? $halo_pins : $halo_sides}]
    if {$gap < $halo_pins} {
      set depth $gap
    }
    if {$depth <= 0} continue
    switch $side {
      south { set box [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      north { set box [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
      west  { set box [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
      east  { set box [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    }
    lassign $box bx0 by0 bx1 by1
    odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    lappend blocked [list $wrapper $side $depth]
  }
}

# ECO opening. Global placement holds it below its density with the rest of
# the die. A partial blockage there would empty it, so the layout check
# measures it instead.
set opening [list [dict get $placed [dict get $eco_opening west] x1] [dict get $placed [dict get $eco_opening south] y1] \
  [dict get $placed [dict get $eco_opening east] x0] [dict get $placed [dict get $eco_opening north] y0]]
lassign $opening ox0 oy0 ox1 oy1
if {$ox1 <= $ox0 || $oy1 <= $oy0} {
  flow_fail "the ECO opening $opening is empty"
}

# Tie cells at the macro pins. Synthesis ties every constant pin to one net,
# and the repair would give each pin a tie cell of its own, about 2,000 of
# them in the rows in front of the macros. Each group of neighbouring pins
# gets one tie cell instead, just outside the halo, and its net is marked
# dont_touch so that the repair keeps the group.
#
# The ties are fixed there. Placement pulled the ties of a macro's end pins
# round the halo into the strip beside it, 65 to 130 um away, and their nets
# then ran back along the pin edge through the corner gcells.
set tie_outputs {}
foreach {cell pin} $macro_tie_cells {
  dict set tie_outputs $cell $pin
}
set pin_halo {}
foreach entry $blocked {
  lassign $entry wrapper side depth
  dict set pin_halo $wrapper $side $depth
}

set tie_nets {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $tie_outputs $cell]} {
    set net [[$inst findITerm [dict get $tie_outputs $cell]] getNet]
    if {$net ne "NULL"} {
      lappend tie_nets [list $inst $net]
    }
  }
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Ties of neighbouring groups go side by side
set tie_sites {}
set macro_ties 0
foreach entry $tie_nets {
  lassign $entry old_tie net
  set master [$old_tie getMaster]
  set output [dict get $tie_outputs [$master getName]]
  set width [um [$master getWidth]]

  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    dict lappend loads [$inst getName] [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
  }

  dict for {name pins} $loads {
    set wrapper [lindex [split $name ./] 0]
    set macro [dict get $placed $wrapper]
    if {[dict get $macro orient] eq "MX"} {
      set y [expr {[dict get $macro y1] + [dict get $pin_halo $wrapper north]}]
      set y [expr {$margin_y + ceil(($y - $margin_y) / $row_height) * $row_height}]
    } else {
      set y [expr {[dict get $macro y0] - [dict get $pin_halo $wrapper south] - $row_height}]
      set y [expr {$margin_y + floor(($y - $margin_y) / $row_height) * $row_height}]
    }

    set groups {}
    set group {}
    foreach pin [lsort -real -index 0 $pins] {
      if {[llength $group] == $macro_tie_fanout || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $macro_tie_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    lappend groups $group

    foreach group $groups {
      set tie_name [format "%s_tie_%d" $wrapper [incr macro_ties]]
      set tie [odb::dbInst_create $block $master $tie_name]
      # The net must not share the cell's name, or the netlist written from
      # the layout declares one identifier twice
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $output] connect $tie_net
      set x 0.0
      foreach pin $group {
        lassign $pin pin_x iterm
        $iterm disconnect
        $iterm connect $tie_net
        set x [expr {$x + $pin_x / [llength $group]}]
      }
      $tie_net setDoNotTouch 1
      set x [snap [expr {$x - $width / 2}] $site_width $margin_x]
      set moved 1
      while {$moved} {
        set moved 0
        if {![dict exists $tie_sites $y]} break
        foreach taken [dict get $tie_sites $y] {
          lassign $taken taken_x0 taken_x1
          if {$x < $taken_x1 && $taken_x0 < $x + $width} {
            set x $taken_x1
            set moved 1
          }
        }
      }
      dict lappend tie_sites $y [list $x [expr {$x + $width}]]
      $tie setOrient [dict get $row_orient [dbu $y]]
      $tie setLocation [dbu $x] [dbu $y]
      $tie setPlacementStatus FIRM
    }
  }

  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $net
  }
}
puts "macro tie cells: $macro_ties"

# Rows stop at halos, blocked gaps and the keep-out, and short of the macros,
# so that no cell and no Metal1 rail enters them. The rails follow the rows,
# and a rail that ended on a macro's corner touched its Metal1 obstruction.
set clearance_dbu [dbu $rail_clearance]
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $clearance_dbu}] [expr {[$box yMin] - $clearance_dbu}] \
    [expr {[$box xMax] + $clearance_dbu}] [expr {[$box yMax] + $clearance_dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_dbu [$site_master getWidth]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 >= [$box yMax] || $oy1 <= [$box yMin]} continue
    set left {}
    foreach span $free {
      lassign $span x0 x1
      if {$ox1 <= $x0 || $ox0 >= $x1} {
        lappend left $span
        continue
      }
      if {$ox0 > $x0} {
        lappend left [list $x0 $ox0]
      }
      if {$ox1 < $x1} {
        lappend left [list $ox1 $x1]
      }
    }
    set free $left
  }
  if {$free eq [list [list [$box xMin] [$box xMax]]]} continue
  set origin [$box xMin]
  set site_row [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach span $free {
    lassign $span x0 x1
    set x0 [expr {$origin + int(ceil(double($x0 - $origin) / $site_dbu)) * $site_dbu}]
    set sites [expr {($x1 - $x0) / $site_dbu}]
    if {$sites < 10} continue
    odb::dbRow_create $block "ROW_CUT_[incr row_index]" $site_row $x0 $y $orient HORIZONTAL $sites $site_dbu
  }
}

# Pins, each group on its edge beside its macros
proc edge_span {edge rule} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set end [expr {$axis eq "y" ? $::die_height : $::die_width}]
  switch [lindex $rule 0] {
    between {
      lassign $rule - low high
      set from [dict get $::placed $low ${axis}1]
      set to [dict get $::placed $high ${axis}0]
    }
    beyond {
      set from [dict get $::placed [lindex $rule 1] ${axis}1]
      set to $end
    }
    default {
      flow_fail "unknown pin rule $rule"
    }
  }
  set from [expr {$from + $::halo_sides}]
  set to [expr {min($to, $end - $::core_margin) - $::halo_sides}]
  if {$to <= $from} {
    flow_fail "no room on the $edge edge for rule $rule"
  }
  list $from $to
}

set constrained {}
foreach {edge patterns rule} $pin_plan {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    flow_fail "pin group $patterns matches no port"
  }
  lassign [edge_span $edge $rule] from to
  set side [dict get {west left east right north top south bottom} $edge]
  set_io_pin_constraint -pin_names $names -region $side:[format %.2f $from]-[format %.2f $to]
  lappend constrained {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $constrained} {
    flow_fail "port [$bterm getName] has no place in the pin plan"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Figures of the outline
set report [open $report_dir/2_floorplan_figures.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "keepout_um %.2f %.2f %.2f %.2f" {*}$keepout]
puts $report [format "eco_opening_um %.2f %.2f %.2f %.2f" {*}$opening]
puts $report "macro_tie_cells $macro_ties"
puts $report [format "keepout_pct %.2f" [expr {100.0 * ($kx1 - $kx0) * ($ky1 - $ky0) / ($die_width * $die_height)}]]
dict for {wrapper entry} $placed {
  puts $report [format "macro %s %s %.2f %.2f %.2f %.2f" $wrapper [dict get $entry orient] \
    [dict get $entry x0] [dict get $entry y0] [dict get $entry x1] [dict get $entry y1]]
}
foreach entry $blocked {
  puts $report "blocked [join $entry]"
}
close $report

save_stage 2_floorplan
