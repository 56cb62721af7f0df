set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# global route
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 > $report_dir/groute_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $report_dir/groute_hold_paths.rpt
write_figures groute $report_dir/groute_figures.txt

# repair on the global routes, so detailed routing starts from a timed design
# This session times the functional mode alone, so the hold cells that the
# shift mode needs and the ports' own buffers are kept from the setup repair,
# which would otherwise take them out.
set_dont_touch [get_cells -quiet {hold* input*}]
# The functional mode holds clk_scan at 0, so repair takes its distribution for
# a slow data net and buffers it branch by branch, which skewed the shift mode's
# clocks (150 ps more to one lane's clk_tx mux on a first route). It is kept as
# the hold stage balanced it, up to the clock muxes.
proc scan_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets {*}[scan_clock_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set scan_clock_nets [scan_clock_nets [[ord::get_db_block] findNet clk_scan]]
set_dont_touch [get_nets [lmap net $scan_clock_nets {$net getName}]]
puts "route: [llength $scan_clock_nets] nets of the clk_scan distribution kept from repair"
global_route -start_incremental

repair_design
repair_timing -setup
free_hold_cells
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
write_figures groute_repaired $report_dir/groute_repaired_figures.txt
write_hold_share $report_dir/groute_repaired_figures.txt

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $report_dir/route_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
if {$drc_count} {
  error "routing left $drc_count violations, listed in $report_dir/route_drc.rpt"
}

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/route_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 > $report_dir/route_hold_paths.rpt
report_checks -path_delay min -corner SS -group_path_count 5 >> $report_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.rpt
report_clock_latency -corner SS > $report_dir/route_latency.rpt
report_clock_skew -corner SS > $report_dir/route_skew.rpt
write_figures route $report_dir/route_figures.txt
write_hold_share $report_dir/route_figures.txt
set file [open $report_dir/route_figures.txt a]
puts $file "drc_violations $drc_count"
puts $file "antenna_violations $antenna_count"
close $file
