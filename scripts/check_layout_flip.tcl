# A flipped macro, the bad input of the layout check

source flow/common.tcl

read_kit
read_def [setting CHECK_DEF]

set block [ord::get_db_block]
set name [setting CHECK_FLIP_MACRO]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  flow_fail "no instance $name"
}
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
$inst setPlacementStatus FIRM
write_def [setting CHECK_FLIPPED_DEF]
