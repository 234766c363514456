# Bad inputs of the frozen check, with a macro moved or a supply shape taken out

source flow/common.tcl

read_kit
read_db [setting CHECK_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_MOVE_MACRO)]} {
  set inst [$block findInst $::env(CHECK_MOVE_MACRO)]
  if {$inst eq "NULL"} {
    flow_fail "no instance $::env(CHECK_MOVE_MACRO)"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 10 * $dbu}] $y
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] by 10 um east"
}

if {[info exists ::env(CHECK_DROP_SUPPLY)]} {
  lassign $::env(CHECK_DROP_SUPPLY) net_name layer
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "no net $net_name"
  }
  set dropped ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$dropped eq "" && ![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        set dropped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  if {$dropped eq ""} {
    flow_fail "$net_name has no shape on $layer"
  }
  puts "took out a $net_name shape on $layer at $dropped"
}

write_db [setting CHECK_BROKEN_DB]
