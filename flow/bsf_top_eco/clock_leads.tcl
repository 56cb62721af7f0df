# clock arrivals by sink group, and each macro pin's lead on its unit's registers
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/bsf_top/tree_report.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)]_$corner.spef
set db_block [ord::get_db_block]

write_clock_groups [file rootname $::env(FLOW_OUT)]_groups.rpt $corner

# a macro's unit is the instance path ahead of its wrapper, such as u_tile_buffer3;
# a calibration store's read clock shares its lane's gate with that lane's tile
# buffer, and its write clock is on clk_cfg, which has no registers of the unit
set registers {}
set macros {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  set unit [lindex [split [$inst getName] .] 0]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      dict lappend registers $unit $arrival
    }
  } elseif {$master eq "fakeram_256x64"} {
    lappend macros [list [$inst getName] $unit clk]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] [string map {u_cal_store u_tile_buffer} $unit] rclk]
  }
}

set file [open $::env(FLOW_OUT) w]
puts $file [format "%-44s %-6s %10s %14s %8s" "macro ($corner, late rise, ps)" pin arrival "unit registers" lead]
set leads {}
foreach macro $macros {
  lassign $macro name unit pin
  set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
  set values [dict get $registers $unit]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lead [expr {$mean - $arrival}]
  dict lappend leads $pin $lead
  puts $file [format "%-44s %-6s %10.1f %14.1f %8.1f" $name $pin $arrival $mean $lead]
}
dict for {pin values} $leads {
  set values [lsort -real $values]
  puts $file [format "lead of %-5s pins: %d pins, %.1f to %.1f ps, mean %.1f ps" $pin [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $file
