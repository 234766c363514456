# Scan flop swap

source flow/common.tcl
source flow/settings/scan.tcl

load_checkpoint 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  flow_fail "port $scan_enable_port has no net"
}

set targets {}
foreach {plain scan} $scan_flop_map {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    flow_fail "no cell $scan"
  }
  dict set targets $plain $master
}

# The scan cell has more pins, so the flop is made anew under its own name
proc replace_flop {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $::scan_enable

  # Until the chains are stitched each flop shifts into itself, so that no
  # input floats
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "${name}_scan_q"]
  }
  [$flop findITerm SCD] connect [$q getNet]
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $targets $name]} {
    replace_flop $inst [dict get $targets $name]
    incr swapped
  } elseif {[string match $plain_flops $name]} {
    flow_fail "flip-flop [$inst getName] ($name) has no scan version in the map"
  }
}
puts "scan flops: $swapped"

read_constraints
check_constraints 3_scan_swap

save_stage 3_scan_swap
