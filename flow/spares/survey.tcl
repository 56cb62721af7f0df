# register places, setup slack and fill of a released level
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
read_spef $start_dir/final_SS.spef
set db_block [ord::get_db_block]
set micron [expr {double([$db_block getDbUnitsPerMicron])}]
file mkdir $::env(FLOW_OUT)

# worst setup slack of each register's data pins
set slacks {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [$path pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set slack [expr {[$path slack] * 1e12}]
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}
set registers [open $::env(FLOW_OUT)/registers.txt w]
puts $registers "instance master x_um y_um setup_slack_ps"
set fill [open $::env(FLOW_OUT)/fill.txt w]
puts $fill "x0_um y0_um x1_um y1_um"
set counted 0
set timed 0
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron / $micron}]
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    lassign [centre $inst] x y
    set slack none
    if {[dict exists $slacks [$inst getName]]} {
      set slack [format %.1f [dict get $slacks [$inst getName]]]
      incr timed
    }
    puts $registers [format "%s %s %.3f %.3f %s" [$inst getName] $master $x $y $slack]
    incr counted
  } elseif {[string match FILLER* $master]} {
    set box [$inst getBBox]
    puts $fill [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
close $registers
close $fill

set core [$db_block getCoreArea]
set file [open $::env(FLOW_OUT)/core.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
close $file
set file [open $::env(FLOW_OUT)/cell_area.txt w]
puts $file [format %.3f $cell_area]
close $file
puts "survey: $counted registers, $timed of them timed"
if {$counted == 0 || $timed == 0} {
  error "survey: no timed register in the layout"
}
