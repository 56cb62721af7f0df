# the first spare flip-flop by name takes its clock from the first register's leaf, its SE still tied low,
# so it captures D in the shift mode
set block [ord::get_db_block]
set spares {}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    } else {
      dict set registers [$inst getName] $inst
    }
  }
}
set spare [dict get $spares [lindex [lsort [dict keys $spares]] 0]]
set register [dict get $registers [lindex [lsort [dict keys $registers]] 0]]
set leaf [[$register findITerm CLK] getNet]
set clock [$spare findITerm CLK]
$clock disconnect
$leaf setDoNotTouch 0
$clock connect $leaf
puts "clock of [$spare getName] taken from [$leaf getName]"
