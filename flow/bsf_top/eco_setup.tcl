# ECO, fourth session: the functional mode on the wires of the third
# The setup misses left once the hold cells are out are mended by sizing and
# buffering, with no other moves; hold cells and port buffers are kept
# from it. Functional hold below the route's margin is repaired after it, and the nets
# touched are routed again.
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $build_dir/eco.spef
}
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
source flow/bsf_top/eco_lib.tcl

set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap unbuffer buffer}
# the clock balance of the first session moves leaves after the route's hold repair
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
global_connect
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_setup_drc.rpt]
write_db $::env(FLOW_OUT)
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_setup_drc.rpt"
}
eco_report eco_setup
