# one corner, FF, where the lanes' own shift mode has the least hold to spare
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# The muxes are balanced on global routes at FF. On placement estimates at SS
# the clk_scan wires to the far lanes' clk_tx muxes read up to 130 ps slower
# than they routed, which left those pins 20 to 55 ps early at FF once routed,
# against the 13.6 ps of hold that the lane keeps there.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route
estimate_parasitics -global_routing

proc driver_through_buffers {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {pattern} {
  set pins {}
  foreach register [get_cells -filter "ref_name =~ SDF*" $pattern] {
    lappend pins [get_pins -of_objects $register -filter "is_clock"]
  }
  return $pins
}

# Delay on a mux's clk_scan inputs alone, one buffer at a time, until the
# arrival that it sets reaches the target, to within half a buffer.
proc delay_scan_input {mux measure target} {
  set pins [lmap name {A2 C1} {$mux findITerm $name}]
  # both inputs carry clk_scan, so they may share one branch of its buffers
  set net [[lindex $pins 0] getNet]
  set other [lindex $pins 1]
  if {[$other getNet] ne $net} {
    $other disconnect
    $other connect $net
  }
  set load_pins [lmap pin $pins {format %s/%s [$mux getName] [[$pin getMTerm] getName]}]
  set box [$mux getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set gain 15.0
  set cells 0
  for {set step 0} {$step < 40} {incr step} {
    set lag [expr {$target - [eval $measure]}]
    if {$lag < $gain / 2} {
      break
    }
    set before [eval $measure]
    global_route -start_incremental
    set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pins -location $location \
      -buffer_name scan_balance -net_name scan_balance]
    set_dont_touch $cell
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr cells
    # the first cell also drives the long wire to the mux afresh, which can
    # take back what it adds
    set gain [expr {max(1.0, [eval $measure] - $before)}]
  }
  if {$target - [eval $measure] > 15.0} {
    error "balance: [$mux getName] still [format %.1f [expr {$target - [eval $measure]}]] ps short after $cells delay cells"
  }
  return $cells
}

# In the shift mode clk_scan bypasses the divider, so the clk_cfg registers
# would clock a divider's delay ahead of the clk_core ones. Their mux gets that
# delay on its clk_scan inputs.
set cfg_mux [driver_through_buffers u_clock_reset.u_calw_gate.u_icg/CLK]
set core_pins [register_clock_pins u_regs.*]
set cfg_pins [register_clock_pins u_axi_slave.*]
set cells [delay_scan_input $cfg_mux {mean_arrival $::cfg_pins} [mean_arrival $core_pins]]
puts [format "balance: clk_cfg registers at %.1f ps, clk_core registers at %.1f ps in the shift mode, %d delay cells" \
  [mean_arrival $cfg_pins] [mean_arrival $core_pins] $cells]

# Each lane's clk_tx pin is brought to its clk_core pin, as the lane's own
# shift mode has them.
for {set lane 0} {$lane < 8} {incr lane} {
  set tx_mux [driver_through_buffers u_lane$lane/clk_tx]
  set cells [delay_scan_input $tx_mux [list arrival u_lane$lane/clk_tx] [arrival u_lane$lane/clk_core]]
  puts [format "balance: lane %d clk_tx pin at %.1f ps, clk_core pin at %.1f ps in the shift mode, %d delay cells" \
    $lane [arrival u_lane$lane/clk_tx] [arrival u_lane$lane/clk_core] $cells]
}

write_db $::env(FLOW_OUT)
