# Helpers of the layout stages, which run from the project's root

set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "$name is not set"
  }
  return $::env($name)
}

# Kit views, slow and fast corners
proc read_kit {} {
  read_lef [setting KIT_TECH_LEF]
  read_lef [setting KIT_CELL_LEF]
  foreach lef [setting KIT_MACRO_LEFS] {
    read_lef $lef
  }
  define_corners slow fast
  read_liberty -corner slow [setting KIT_LIB_SLOW]
  read_liberty -corner fast [setting KIT_LIB_FAST]
  foreach lib [setting KIT_MACRO_LIBS_SLOW] {
    read_liberty -corner slow $lib
  }
  foreach lib [setting KIT_MACRO_LIBS_FAST] {
    read_liberty -corner fast $lib
  }
  set_dont_use [setting KIT_DONT_USE]
}

proc load_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design mudbanker_sar
}

proc load_checkpoint {stage} {
  read_kit
  read_db $::flow_dir/$stage.odb
}

# The functional constraints, and those of the scan structure once it exists.
# The scan flops check their scan data against the clock whatever scan_en
# holds, so shift paths get their hold repair in this mode too.
proc read_constraints {args} {
  read_sdc constraints/func.sdc
  if {"-scan" in $args} {
    read_sdc constraints/func_scan.sdc
  }
  source [setting KIT_RC_SCRIPT]
}

# Every endpoint constrained, every register clocked, no loop. Once the
# input delays refer to a pin of the tree, the timer counts an input port
# that drives nothing as an unconstrained endpoint, so those are left out.
proc check_constraints {stage} {
  set report $::report_dir/${stage}_check_setup.txt
  check_setup -verbose > $report
  set block [ord::get_db_block]
  set problems {}
  foreach line [split [read -nonewline [open $report]] \n] {
    if {[string match "Warning: There are * unconstrained endpoints." $line]} continue
    set port [$block findBTerm [string trim $line]]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
    lappend problems $line
  }
  if {[llength $problems]} {
    puts [read [open $report]]
    flow_fail "constraints are incomplete, see $report"
  }
}

# Macros lie inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    flow_fail "the netlist holds no macro"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        flow_fail "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Every supply pin of every instance is on a supply net, and with -grid, once
# the cells stand in rows, every rail and pin reaches the grid
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not connected"
  }

  if {"-grid" ni $args} {
    return
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

proc report_timing_summary {stage} {
  set report $::report_dir/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_design_area >> $report
}

proc wrapped_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]u_mem" [$inst getName]]} {
      return $inst
    }
  }
  flow_fail "no macro inside $wrapper"
}

# The ECO revision adds loads and wire to the cells that drive what its new
# logic reads, and a metal-only change can't resize them. Each such driver,
# and the cells feeding it up to the given depth, takes its family's cell
# nearest the drive of the place settings and is held dont_touch, because
# the repairs size a cell down to its own loads (in run eco-reads-1 only 3 of
# 31 kept their size). Flops and cells already held, such as the spares, stay
# as they are.
proc size_eco_reads {nets depth} {
  set block [ord::get_db_block]
  set library_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      lappend library_masters [$master getName]
    }
  }

  set frontier {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend frontier [$iterm getInst]
      }
    }
  }
  set cells {}
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [$other getInst]
          }
        }
      }
    }
    set frontier $next
  }

  set upsized 0
  set held 0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} continue
    set want [expr {[regexp {_(inv|buf)$} $family] ? $::eco_read_buffer_drive : $::eco_read_drive}]
    set stronger ""
    foreach size [lsort -integer [lmap candidate [lsearch -all -inline -regexp $library_masters "^${family}_\[0-9\]+\$"] {
        string range $candidate [expr {[string length $family] + 1}] end}]] {
      if {$size > $drive && $drive < $want && ($stronger eq "" || $stronger < $want)} {
        set stronger $size
      }
    }
    if {$stronger ne ""} {
      replace_cell $name ${family}_$stronger
      incr upsized
    }
    $inst setDoNotTouch 1
    incr held
  }
  puts "ECO reads: [llength $nets] nets, [dict size $cells] cells to depth $depth, $upsized upsized, $held held"
}
