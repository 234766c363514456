# Spare cells of a layout against the list that the spare stage wrote

source flow/common.tcl
source flow/settings/spares.tcl

set stage [setting CHECK_STAGE]
set list_file [setting CHECK_SPARES]

set failures 0
proc fail {message} {
  if {$::failures < 20} {
    puts "SPARES FAIL: $message"
  }
  incr ::failures
}

load_checkpoint $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $spare_tie tie_cell tie_pin

# Every listed spare in its place with its master, fixed

if {![file readable $list_file]} {
  puts "SPARES FAIL: no spare list $list_file"
  exit 1
}
set listed {}
set stream [open $list_file]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^spare (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name master x y]} {
    puts "SPARES FAIL: unparsed line in $list_file: $line"
    exit 1
  }
  dict set listed $name [list $master $x $y]
}
close $stream
if {[dict size $listed] == 0} {
  puts "SPARES FAIL: $list_file lists no spare"
  exit 1
}

set counts {}
dict for {name entry} $listed {
  lassign $entry master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is gone"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], listed as $master"
  }
  lassign [$inst getLocation] ix iy
  if {$ix != round($x * $dbu) || $iy != round($y * $dbu)} {
    fail [format "%s stands at %.2f %.2f, listed at %.2f %.2f" $name [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $x $y]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  dict incr counts $master
}

foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*" [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the list"
  }
}

# Connections: logic inputs and flop data on a tie, logic outputs and the
# diode open, ties within their fanout, logic and ties dont_touch

proc driver_master {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  [[$driver getInst] getMaster] getName
}

proc has_driver {net} {
  if {[driver_master $net] ne ""} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {$master eq $tie_cell} {
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL"} {
      fail "tie $name drives nothing"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![string match "${spare_prefix}_*" [[$iterm getInst] getName]]} {
        fail "tie $name drives [[$iterm getInst] getName], which is no spare"
      }
    }
    if {$loads > $spare_tie_fanout} {
      fail "tie $name drives $loads inputs, more than $spare_tie_fanout"
    }
    if {![$inst isDoNotTouch]} {
      fail "tie $name is not dont_touch"
    }
    continue
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$master eq $spare_flop} {
      switch $pin {
        D {
          if {$net eq "NULL" || [driver_master $net] ne $tie_cell} {
            fail "$name/D is not tied"
          }
        }
        CLK - RESET_B - SCE - SCD {
          if {$net eq "NULL" || ![has_driver $net]} {
            fail "$name/$pin has no driver"
          }
        }
      }
    } elseif {$master eq $spare_diode} {
      if {$net ne "NULL"} {
        fail "$name/$pin is on [$net getName], not open"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [driver_master $net] ne $tie_cell} {
        fail "$name/$pin is not tied"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      fail "$name/$pin drives [$net getName]"
    }
  }
  if {$master ne $spare_flop && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
}

foreach master [lsort [dict keys $counts]] {
  puts "SPARES $master [dict get $counts $master]"
}
puts "SPARES [dict size $listed] spares listed, $stage"

if {$failures} {
  puts "SPARES FAIL: $failures problems"
  exit 1
}
puts "SPARES PASS"
