# timing repair of one mode on the extracted wires
# buffering and delay cells only, so no released cell is resized or moved
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene [file rootname $::env(FLOW_IN)].spef
}
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
source flow/bsf_top/eco_lib.tcl
free_hold_cells

set kept {}
foreach inst [$db_block getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

foreach inst [$db_block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$db_block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
    $inst setPlacementStatus [dict get $kept [$inst getName]]
  }
}
global_connect
puts "eco: [expr {[llength [$db_block getInsts]] - [dict size $kept]}] cells added"

set stage [file tail [file rootname $::env(FLOW_OUT)]]
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/${stage}_drc.rpt]
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/${stage}_drc.rpt"
}
eco_report $stage
