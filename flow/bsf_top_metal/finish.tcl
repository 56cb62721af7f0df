# the spliced layout read back, checked, and written with its netlist and parasitics; the fill is release 1.2's
set corners {SS TT FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
read_def $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
source flow/lib/report.tcl
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]
set report_dir $build_dir/reports

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
set opens [check_wiring -verbose]
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set file [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "metal: $opens wiring faults, $violations routing violations"
check_antennas -report_file $report_dir/final_antennas.rpt

set final [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [fill_cells $vts] $final.v
if {$opens || $violations} {
  error "metal: the spliced layout has $opens wiring faults and $violations routing violations"
}

# parasitics, one extraction rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene $corners {
  write_spef ${final}_$scene.spef
}
read_spef ${final}_SS.spef

foreach scene $corners {
  report_checks -path_delay max -corner $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/final_paths_$scene.rpt
  report_checks -path_delay min -corner $scene -group_path_count 5 > $report_dir/final_hold_paths_$scene.rpt
  report_clock_latency -corner $scene > $report_dir/final_latency_$scene.rpt
}
report_clock_skew -corner SS > $report_dir/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_design_area > $report_dir/final_area.rpt
report_cell_usage -verbose > $report_dir/final_cells.rpt
write_figures final $report_dir/final_figures.txt

# every path through the change's new nets, at each corner
set paths $report_dir/final_metal_paths.rpt
close [open $paths w]
foreach net [$db_block getNets] {
  if {![string match metal_* [$net getName]]} {
    continue
  }
  foreach scene $corners {
    report_checks -through [get_nets [$net getName]] -path_delay max -corner $scene -digits 1 >> $paths
    report_checks -through [get_nets [$net getName]] -path_delay min -corner $scene -digits 1 >> $paths
  }
}
