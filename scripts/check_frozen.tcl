# Macros and supply grid of a layout against those of the base revision

source flow/common.tcl

set failures 0
proc fail {message} {
  puts "FROZEN FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "FROZEN ok: $message"
}

read_kit
read_db [setting CHECK_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Frozen objects, one line each
set frozen_layers {Metal1 Metal5 TopMetal1}
set items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend items [list macro [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend items [list via [$net getName] $via {*}$corners]
      } elseif {[[$box getTechLayer] getName] in $frozen_layers} {
        lappend items [list wire [$net getName] [[$box getTechLayer] getName] {*}$corners]
      }
    }
  }
}
set items [lsort -unique $items]
set listing [open [setting CHECK_FROZEN_LIST] w]
foreach item $items {
  puts $listing $item
}
close $listing
puts "FROZEN listed [llength $items] macros, supply shapes and vias of [setting CHECK_DB]"

if {![info exists ::env(CHECK_FROZEN_BASE)]} {
  exit 0
}

set base {}
set source [open $::env(CHECK_FROZEN_BASE)]
while {[gets $source line] >= 0} {
  lappend base $line
}
close $source
if {[llength $base] == 0} {
  fail "the base listing $::env(CHECK_FROZEN_BASE) is empty"
}

# Macros by name
set base_macros {}
set macros {}
foreach item $base {
  if {[lindex $item 0] eq "macro"} {
    dict set base_macros [lindex $item 1] [lrange $item 2 end]
  }
}
foreach item $items {
  if {[lindex $item 0] eq "macro"} {
    dict set macros [lindex $item 1] [lrange $item 2 end]
  }
}
dict for {name place} $base_macros {
  if {![dict exists $macros $name]} {
    fail "macro $name ([lindex $place 0]) is missing"
  } elseif {[lindex [dict get $macros $name] 0] ne [lindex $place 0]} {
    fail "macro $name is a [lindex [dict get $macros $name] 0], base [lindex $place 0]"
  } elseif {[dict get $macros $name] ne $place} {
    fail "macro $name moved: [lrange [dict get $macros $name] 1 end], base [lrange $place 1 end] ([lindex $place 0])"
  }
}
dict for {name place} $macros {
  if {![dict exists $base_macros $name]} {
    fail "macro $name ($place) is not in the base"
  }
}
if {[dict size $base_macros] == 0} {
  fail "the base holds no macro"
} elseif {$failures == 0} {
  pass "[dict size $macros] macros with the base's masters, places and orientations"
}

# Supply shapes and vias as sets
set base_shapes {}
set shapes {}
foreach item $base {
  if {[lindex $item 0] ne "macro"} {
    dict set base_shapes $item 1
  }
}
foreach item $items {
  if {[lindex $item 0] ne "macro"} {
    dict set shapes $item 1
  }
}
set missing {}
foreach item [dict keys $base_shapes] {
  if {![dict exists $shapes $item]} {
    lappend missing $item
  }
}
set added {}
foreach item [dict keys $shapes] {
  if {![dict exists $base_shapes $item]} {
    lappend added $item
  }
}
foreach {kind list} [list missing $missing added $added] {
  foreach item [lrange $list 0 9] {
    fail "supply [lindex $item 0] $kind: [lrange $item 1 end]"
  }
  if {[llength $list] > 10} {
    fail "[expr {[llength $list] - 10}] more supply shapes $kind"
  }
}
if {[dict size $base_shapes] == 0} {
  fail "the base holds no supply shape"
} elseif {[llength $missing] + [llength $added] == 0} {
  set counts {}
  foreach item [dict keys $shapes] {
    dict incr counts "[lindex $item 1] [expr {[lindex $item 0] eq "via" ? "vias" : [lindex $item 2]}]"
  }
  pass "supply wiring as in the base: [join [lmap {key count} $counts {format "%s %d" $key $count}] {, }]"
}

if {$failures} {
  puts "FROZEN FAIL: $failures problems"
  exit 1
}
puts "FROZEN PASS"
