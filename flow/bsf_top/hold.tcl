set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports

# hold of the shift mode, at SS and FF, with port delays from the balanced trees
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_checks -path_delay min -corner FF -group_path_count 5 > $report_dir/hold_before.rpt
free_hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_checks -path_delay min -corner FF -group_path_count 5 > $report_dir/hold_paths.rpt
report_checks -path_delay min -corner SS -group_path_count 5 >> $report_dir/hold_paths.rpt
write_figures hold $report_dir/hold_figures.txt
write_hold_share $report_dir/hold_figures.txt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
