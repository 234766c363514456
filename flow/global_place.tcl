# Global placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

load_checkpoint 4_spares
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# Halves of the die by unit. A cell without a unit in its name takes the half
# that most of its neighbours are in.
set side_of {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $north_units} {
    dict set side_of [$inst getName] north
  } elseif {$unit in $south_units} {
    dict set side_of [$inst getName] south
  }
}
for {set round 0} {$round < 10} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $side_of $name] || [[$inst getMaster] isBlock]} continue
    set votes [dict create north 0 south 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set terms [$net getITerms]
      if {[llength $terms] > $side_vote_fanout} continue
      foreach other $terms {
        set other_name [[$other getInst] getName]
        if {[dict exists $side_of $other_name]} {
          dict incr votes [dict get $side_of $other_name]
        }
      }
    }
    if {[dict get $votes north] > [dict get $votes south]} {
      dict set found $name north
    } elseif {[dict get $votes south] > 0} {
      dict set found $name south
    }
  }
  if {[dict size $found] == 0} break
  set side_of [dict merge $side_of $found]
}

# The north half is fenced for its cells, and every other cell stays out of
# it, so that no egress logic lands north of the upper store row. Its macros
# let no vertical wire across, and the only short way round is the narrow
# mouth between them and the lower ingress row buffer.
set core [$block getCoreArea]
set west_floor [[[wrapped_macro $block $north_floor_west] getBBox] yMin]
set west_end [[[wrapped_macro $block $north_floor_west] getBBox] xMax]
set east_floor [[[wrapped_macro $block $north_floor_east] getBBox] yMax]
set north [odb::dbRegion_create $block north]
odb::dbBox_create $north [$core xMin] $west_floor $west_end [$core yMax]
odb::dbBox_create $north $west_end $east_floor [$core xMax] [$core yMax]
set north_group [odb::dbGroup_create $north north]

set fenced 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set inside [expr {[$box yMin] >= $east_floor || ([$box yMin] >= $west_floor && [$box xMax] <= $west_end)}]
  } else {
    set name [$inst getName]
    set inside [expr {[dict exists $side_of $name] && [dict get $side_of $name] eq "north"}]
  }
  if {$inside} {
    $north_group addInst $inst
    incr fenced
  }
}
puts "cells fenced north: $fenced"

# South of the lower store row, cells reach the store channel only through
# the 14 um gap between the store macros, through the strip east of them or
# along the narrow passage over the keep-out. That area is kept empty from
# the west end of the row to the middle of its eastern macro, so that what
# lands further east is wired through the east strip.
set row_west [[wrapped_macro $block $south_row_west] getBBox]
set row_east [[wrapped_macro $block $south_row_east] getBBox]
set middle [expr {([$row_east xMin] + [$row_east xMax]) / 2}]
odb::dbBlockage_create $block [$row_west xMin] [$core yMin] $middle [$row_east yMin]

# Buffers that placement adds would join no fence and be pushed out of the
# north half, so placement leaves the netlist alone. The repair at detailed
# placement buffers and sizes instead.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# ECO opening. The cells that the first pass put there get empty sites
# beside them, and placement goes on from where they stand, so that some of
# them leave it.
set opening [list [[[wrapped_macro $block [dict get $eco_opening west]] getBBox] xMax] \
  [[[wrapped_macro $block [dict get $eco_opening south]] getBBox] yMax] \
  [[[wrapped_macro $block [dict get $eco_opening east]] getBBox] xMin] \
  [[[wrapped_macro $block [dict get $eco_opening north]] getBBox] yMin]]
lassign $opening ox0 oy0 ox1 oy1
set crowd {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {$x >= $ox0 && $x < $ox1 && $y >= $oy0 && $y < $oy1} {
    lappend crowd [sta::find_instance [$inst getName]]
  }
}
puts "cells padded in the ECO opening: [llength $crowd]"
set_placement_padding -instances $crowd -left [lindex $eco_padding 0] -right [lindex $eco_padding 1]
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

foreach inst [$north_group getInsts] {
  $north_group removeInst $inst
}
odb::dbGroup_destroy $north_group
odb::dbRegion_destroy $north

check_constraints 5_global_place
check_macros
check_supplies
estimate_parasitics -placement
report_timing_summary 5_global_place

save_stage 5_global_place
