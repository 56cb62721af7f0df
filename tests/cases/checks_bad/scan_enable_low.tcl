# the first scan flop by name takes SE from a tie-low cell, so it captures D in the shift mode
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set name [lindex [lsort [dict keys $flops]] 0]
set flop [dict get $flops $name]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] scan_enable_tie]
set net [odb::dbNet_create $block scan_enable_low]
[$tie findITerm [lindex $tie_low 1]] connect $net
set enable [$flop findITerm SE]
# the scan enable tree is kept from repair, so its net refuses the edit until released
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect $net
puts "scan enable of [string map {\\ {}} $name] tied low"
