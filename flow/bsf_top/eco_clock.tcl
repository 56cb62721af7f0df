# ECO, first session: the root gates of clk_core on the routed wires
# The tree stage balances the gates on the placement's estimates, which missed
# single gated subtrees by 30 to 50 ps against the extracted wires. Each gate is
# hung again here on the extracted wires, and the nets touched are routed again.
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/bsf_top/gates.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $build_dir/route.spef
}
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
source flow/bsf_top/eco_lib.tcl

set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
set core_root_net [clock_root_net [$db_block findInst u_clock_reset.u_ingress_gate.u_icg]]
balance_gates $core_root_net 10.0 20.0
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_clock_drc.rpt]
write_db $::env(FLOW_OUT)
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_clock_drc.rpt"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_clock.spef
read_spef $build_dir/eco_clock.spef
lassign [gate_spread [root_tree_nets $core_root_net]] count low median high
puts [format "gates: on the extracted wires %d gates, register means %.1f to %.1f ps, median %.1f ps" $count $low $high $median]
