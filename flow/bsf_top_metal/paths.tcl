# every path through the change's new nets, in one mode at one corner, on the extracted wires
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set db_block [ord::get_db_block]

set nets {}
foreach net [$db_block getNets] {
  if {[string match metal_* [$net getName]]} {
    lappend nets [$net getName]
  }
}
set file [open $::env(FLOW_OUT) w]
puts $file "net setup_ps hold_ps setup_path hold_path"
foreach name [lsort $nets] {
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      lappend row -
      continue
    }
    lappend row [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      lappend row -
      continue
    }
    set path [lindex $paths 0]
    lappend row "[get_full_name [[$path startpoint] instance]]->[get_full_name [[$path endpoint] instance]]"
  }
  puts $file [join $row " "]
}
close $file
