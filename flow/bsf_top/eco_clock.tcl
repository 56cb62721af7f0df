# ECO, first session: clk_core on the routed wires
# The tree stage balances the gates and leaves on the placement's estimates,
# which missed single gated subtrees by 30 to 60 ps against the extracted wires,
# within a gate the tile buffer's registers by up to 30 ps against its lane, and
# single leaves by up to 50 ps. All three are balanced again here on the
# extracted wires, lanes' pins first, then gates, then leaves, and the nets
# touched are routed again after each step.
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
set core_root_net [clock_root_net [$db_block findInst u_clock_reset.u_ingress_gate.u_icg]]

proc extracted {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco_clock.spef
  foreach scene $::corners {
    read_spef -corner $scene $::build_dir/eco_clock.spef
  }
}

# lanes' pins, with delay cells of about 20 ps at SS
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
set lane_cells [balance_lane_pins $core_root_net 10.0 20.0]
detailed_placement
global_connect
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_lanes_drc.rpt]
if {$drc_count} {
  write_db $::env(FLOW_OUT)
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_lanes_drc.rpt"
}
extracted

# gates
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
balance_gates $core_root_net 10.0 20.0
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_clock_drc.rpt]
if {$drc_count} {
  write_db $::env(FLOW_OUT)
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_clock_drc.rpt"
}
extracted

# register leaves of the top, against the gates' median
lassign [gate_spread [root_tree_nets $core_root_net]] count low median high lead
lassign [leaf_spread $core_root_net] leaf_count leaf_low leaf_median leaf_high
puts [format "gates: %d register leaves at %.1f to %.1f ps before" $leaf_count $leaf_low $leaf_high]
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
balance_leaves $core_root_net $median 15.0 20.0
detailed_placement
global_connect
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_leaves_drc.rpt]
write_db $::env(FLOW_OUT)
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_leaves_drc.rpt"
}
extracted
lassign [leaf_spread $core_root_net] leaf_count leaf_low leaf_median leaf_high
puts [format "gates: %d register leaves at %.1f to %.1f ps after" $leaf_count $leaf_low $leaf_high]
lassign [gate_spread [root_tree_nets $core_root_net]] count low median high lead
puts [format "gates: on the extracted wires %d gates at %.1f to %.1f ps, median %.1f ps, tile buffers %.1f ps after their lane's pin" \
  $count $low $high $median $lead]
