set db [ord::get_db]
set db_block [ord::get_db_block]
source flow/bsf_top/gates.tcl
set dbu [$db_block getDbUnitsPerMicron]
set roots_group [$db_block findGroup clock_roots]

proc find_one {pattern} {
  set found {}
  foreach inst [$::db_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  $::roots_group addInst $inst
}

# clk_cfg root
# The divider's output also feeds the 2:1 crossing logic, and repair buffers it
# like data, which put eight buffers between the divider and the root buffer.
# The root buffer gets an inverter of its own on the divider's QN, kept from
# repair, and all three sit in the fence of the clock roots.
set divider [find_one u_clock_reset.cfg_divider*]
set root_buffer [find_one u_clock_reset.u_cfg_root_buf]
set divider_net [[$divider findITerm QN] getNet]
set root_input [$root_buffer findITerm A]
set old_net [$root_input getNet]
$root_input disconnect

while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
  set driver [[lindex [$old_net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set next_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $next_net
}

# The clk_cfg branch carries the divider's clock to output on top of the tree,
# so the divider and the root buffer are made strong LVT cells to keep it short.
$divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
$root_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
set inverter [odb::dbInst_create $db_block [$db findMaster INVx4_ASAP7_75t_L] u_clock_reset.u_cfg_root_inv]
set root_net [odb::dbNet_create $db_block u_clock_reset.cfg_root]
[$inverter findITerm A] connect $divider_net
[$inverter findITerm Y] connect $root_net
$root_input connect $root_net
place_beside $divider $root_buffer
place_beside $inverter $divider
global_connect
detailed_placement
set_dont_touch [list [get_cells [list [$inverter getName] [$divider getName] [$root_buffer getName]]] \
  [get_nets [$divider_net getName]] [get_nets [$root_net getName]]]

# the clock muxes of clk_core and clk_cfg, found by the root gates they drive
proc root_mux {gate} {
  return [[[[[find_one $gate] findITerm CLK] getNet] getFirstOutput] getInst]
}
set core_mux [root_mux u_clock_reset.u_ingress_gate.u_icg]
set cfg_mux [root_mux u_clock_reset.u_calw_gate.u_icg]

# SRAM clock pins
# The tree builder would give the SRAMs a branch of their own. The clk_core pins
# are taken off before the tree is built and hung on it after, each by a buffer
# of its own, about 60 ps ahead of the registers that drive and read them, so
# that the macros' 50 ps input hold costs no buffers. The write clocks stay on
# the tree, because no register shares their branch and their inputs come from
# the AXI slave's registers across the die.
set sram_clocks {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64}} {
    continue
  }
  foreach pin_name {clk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $sram_clocks] != 32} {
  error "clock: [llength $sram_clocks] SRAM clk_core pins, 32 expected"
}

# Trees, LVT buffers for the reach across the die. Skew is held to 40 ps,
# because the ingress registers feed every tile buffer directly, and each
# picosecond by which a far column's branch is later costs a hold buffer on a
# write data input that also ends the tile buffers' longest paths.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 40

# The mux takes clk_core on two inputs, and the tree builder gave each a leaf
# buffer of its own. Early and late edges then take different buffers into the
# mux, which adds their difference to the skew, so both inputs go onto one leaf.
set core_inputs {}
foreach iterm [$core_mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend core_inputs $iterm
  }
}
if {[llength $core_inputs] != 2} {
  error "clock: [llength $core_inputs] clock inputs on [$core_mux getName], 2 expected"
}
lassign $core_inputs kept_input moved_input
set moved_net [$moved_input getNet]
if {$moved_net ne [$kept_input getNet]} {
  $moved_input disconnect
  $moved_input connect [$kept_input getNet]
  if {![llength [$moved_net getITerms]] || [llength [$moved_net getITerms]] == 1} {
    set spare [[$moved_net getFirstOutput] getInst]
    odb::dbInst_destroy $spare
    odb::dbNet_destroy $moved_net
  }
  puts "clock: both clk_core inputs of [$core_mux getName] on [[$kept_input getNet] getName]"
}

# The divider is moved to the root of clk_core once the tree is built, so that
# clk_cfg starts about where the root gates do and can be balanced to clk_core.
set core_root_net [[$core_mux findITerm Y] getNet]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $core_root_net
puts "clock: divider clocked from [$core_root_net getName], the output of [$core_mux getName]"

# clk_cfg against clk_core, late edges at SS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach register [all_registers -edge_triggered -clock $clock] {
    if {![string match SDF* [get_property $register ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins -of_objects $register -filter "is_clock"] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The pin's buffer and wire take a time that grows with the distance from the
# tree net's driver. A first pass takes 25 ps and 0.3 ps a micron, and later
# passes fit both to what the pins measured. Drivers up to 120 um away count,
# since at the far end of a column only leaves lie nearer.
proc distance_to {net x y} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
}

proc nearest_net {nets aim x y base slope reach} {
  set best {}
  set best_cost 1e9
  foreach net $nets {
    set distance [distance_to $net $x $y]
    set cost [expr {abs([driver_arrival $net] + $base + $slope * $distance - $aim)}]
    if {$distance > $reach} {
      set cost [expr {$cost + 1e6}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# SRAM clock pins onto the tree
# Each pin is hung below the branch that its net drove before, on the tree net
# whose driver is nearest in time to 60 ps ahead of that branch's registers,
# allowing for the pin's own buffer and wire.
set sram_lead 60.0
set sram_reach 120.0
set base 25.0
set slope 0.3
set hung {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  lassign [branch_nets [$db_block findNet $net_name]] nets flops
  if {![llength $flops] || [llength $nets] < 2} {
    error "clock: no tree or registers below $net_name"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set aim [expr {[branch_mean $flops] - $sram_lead}]
  set best [nearest_net [lrange $nets 1 end] $aim $pin_x $pin_y $base $slope $sram_reach]
  set index [llength $hung]
  set buffer [odb::dbInst_create $db_block [$db findMaster BUFx6f_ASAP7_75t_L] sram_clock_buffer_$index]
  set buffered [odb::dbNet_create $db_block sram_clock_$index]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  $buffered setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $buffer [lrange $nets 1 end] $flops $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set pass 2} {$pass <= 4} {incr pass} {
  # least squares of the buffer and wire time against distance
  set n 0
  set sum_d 0.0
  set sum_t 0.0
  set sum_dd 0.0
  set sum_dt 0.0
  foreach entry $hung {
    lassign $entry iterm buffer nets flops pin_x pin_y
    set net [[$buffer findITerm A] getNet]
    set d [distance_to $net $pin_x $pin_y]
    set t [expr {[pin_arrival $iterm] - [driver_arrival $net]}]
    incr n
    set sum_d [expr {$sum_d + $d}]
    set sum_t [expr {$sum_t + $t}]
    set sum_dd [expr {$sum_dd + $d * $d}]
    set sum_dt [expr {$sum_dt + $d * $t}]
  }
  set spread [expr {$n * $sum_dd - $sum_d * $sum_d}]
  set slope [expr {$spread > 0 ? max(0.0, ($n * $sum_dt - $sum_d * $sum_t) / $spread) : 0.0}]
  set base [expr {($sum_t - $slope * $sum_d) / $n}]

  foreach entry $hung {
    lassign $entry iterm buffer nets flops pin_x pin_y
    set input [$buffer findITerm A]
    set best [nearest_net $nets [expr {[branch_mean $flops] - $sram_lead}] $pin_x $pin_y $base $slope $sram_reach]
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
    }
  }
  estimate_parasitics -placement
}

set leads {}
foreach entry $hung {
  lassign $entry iterm buffer nets flops
  lappend leads [expr {[branch_mean $flops] - [pin_arrival $iterm]}]
}
set leads [lsort -real $leads]
puts [format "clock: %d SRAM clock pins ahead of their registers by %.1f to %.1f ps, buffer and wire %.1f ps + %.2f ps/um" \
  [llength $hung] [lindex $leads 0] [lindex $leads end] $base $slope]

# Gate balance
# The tree builder hangs each root gate at a depth of the root tree from its
# own estimate of the gate's subtree. The gates are balanced here on the
# placement's estimates and again on the global routes.
balance_gates $core_root_net 10.0 20.0
estimate_parasitics -placement

# Leaf balance
# The tree builder balances the gated branches only coarsely: the leaves of the
# ingress and of the registers ended 60 to 100 ps ahead of the tile buffers',
# which it had balanced to the lanes. That lead took as much from the ingress
# inputs' setup, whose budget counts from the mean register, and made most of
# the block's skew. Each clk_core leaf that drives only registers and lies more
# than 10 ps ahead of the tile buffers' mean gets delay cells ahead of its leaf
# buffer: one first, to measure what a cell gives there, then the rest at once,
# then one more where the leaf is still more than half a cell short.
proc leaf_nets {} {
  set leaves {}
  foreach register [all_registers -edge_triggered -clock clk_core] {
    if {![string match SDF* [get_property $register ref_name]]} {
      continue
    }
    set iterm [$::db_block findITerm [get_full_name $register]/CLK]
    dict lappend leaves [[$iterm getNet] getName] [get_pins [get_full_name $register]/CLK]
  }
  set kept {}
  dict for {name pins} $leaves {
    set net [$::db_block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set only_registers 0
      }
    }
    if {$only_registers} {
      dict set kept $name [list [$driver getInst] $pins]
    }
  }
  return $kept
}

proc delay_leaf {leaf_buffer count} {
  set box [$leaf_buffer getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$leaf_buffer getName]/A] \
      -location $location -buffer_name clock_balance -net_name clock_balance]
    set_dont_touch $cell
  }
}

set leaves [leaf_nets]
set tile_pins {}
dict for {name entry} $leaves {
  foreach pin [lindex $entry 1] {
    if {[string match u_tile_buffer* [get_full_name $pin]]} {
      lappend tile_pins $pin
    }
  }
}
set leaf_target [branch_mean $tile_pins]
set lagging {}
dict for {name entry} $leaves {
  lassign $entry leaf_buffer pins
  set mean [branch_mean $pins]
  if {$mean < $leaf_target - 10.0} {
    lappend lagging [list $leaf_buffer $pins $mean]
    delay_leaf $leaf_buffer 1
  }
}
detailed_placement
estimate_parasitics -placement
set balance_cells [llength $lagging]
set corrected {}
foreach entry $lagging {
  lassign $entry leaf_buffer pins before
  set after [branch_mean $pins]
  set gain [expr {max(5.0, $after - $before)}]
  set more [expr {int(round(($leaf_target - $after) / $gain))}]
  if {$more > 0} {
    delay_leaf $leaf_buffer $more
    incr balance_cells $more
  }
  lappend corrected [list $leaf_buffer $pins $gain]
}
detailed_placement
estimate_parasitics -placement
foreach entry $corrected {
  lassign $entry leaf_buffer pins gain
  if {$leaf_target - [branch_mean $pins] > $gain / 2} {
    delay_leaf $leaf_buffer 1
    incr balance_cells
  }
}
detailed_placement
estimate_parasitics -placement
set means [lsort -real [lmap entry $lagging {branch_mean [lindex $entry 1]}]]
if {[llength $means]} {
  puts [format "clock: %d of %d leaves behind %d delay cells, now at %.1f to %.1f ps against the tile buffers' %.1f ps" \
    [llength $lagging] [dict size $leaves] $balance_cells [lindex $means 0] [lindex $means end] $leaf_target]
} else {
  puts [format "clock: none of %d leaves more than 10 ps ahead of the tile buffers' %.1f ps" [dict size $leaves] $leaf_target]
}

# Divider data
# Clocked from the root, the divider changes a few hundred picoseconds before
# the clk_core registers that read cfg_phase, and before the next flip-flop of
# its scan chain. Its data loads are moved behind a chain of buffers that makes
# up the tree's latency, so that hold costs one chain in place of buffers at
# every load.
unset_dont_touch [get_nets [$divider_net getName]]
set phase_net [odb::dbNet_create $db_block u_clock_reset.cfg_phase_delayed]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
    $iterm disconnect
    $iterm connect $phase_net
  }
}
set divider_box [$divider getBBox]
set phase_cells {}
proc phase_cell {from to} {
  set cell [odb::dbInst_create $::db_block [$::db findMaster BUFx2_ASAP7_75t_R] u_clock_reset.u_cfg_phase_delay[llength $::phase_cells]]
  [$cell findITerm A] connect $from
  [$cell findITerm Y] connect $to
  $cell setLocation [$::divider_box xMin] [$::divider_box yMin]
  $cell setPlacementStatus PLACED
  $::roots_group addInst $cell
  lappend ::phase_cells $cell
  return $cell
}
set phase_aim [expr {[mean_register_arrival clk_core] - [get_property [get_pins [$divider getName]/CLK] arrival_max_rise]}]
set divider_out [get_pins [$divider getName]/QN]
phase_cell $divider_net $phase_net
for {set step 1} {$step < 60} {incr step} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set phase_out [get_pins [[lindex $phase_cells 0] getName]/Y]
  set delay [expr {[get_property $phase_out arrival_max_rise] - [get_property $divider_out arrival_max_rise]}]
  if {$delay > $phase_aim - 0.5 * $delay / [llength $phase_cells]} {
    break
  }
  # the next cell goes in at the divider, ahead of the chain
  set link [odb::dbNet_create $db_block u_clock_reset.cfg_phase_delay$step]
  set head [lindex $phase_cells end]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $link
  phase_cell $divider_net $link
}
set_dont_touch [get_cells [lmap cell $phase_cells {$cell getName}]]
set_dont_touch [get_nets [$divider_net getName]]
puts [format "clock: divider data %d buffers, %.1f ps behind its output, aim %.1f ps" [llength $phase_cells] $delay $phase_aim]

# Delay goes in at the output of the clk_cfg mux, one buffer at a time, until
# the two means are within half a buffer.
set delay_cell BUFx2_ASAP7_75t_R
set gain 15.0
for {set step 0} {$step < 40} {incr step} {
  set core_mean [mean_register_arrival clk_core]
  set cfg_mean [mean_register_arrival clk_cfg]
  set lag [expr {$core_mean - $cfg_mean}]
  puts [format "clock: clk_core registers %.1f ps, clk_cfg registers %.1f ps, %d delay cells" $core_mean $cfg_mean $step]
  if {$lag < $gain / 2} {
    break
  }
  set box [$cfg_mux getBBox]
  set cell [insert_buffer -buffer_cell $delay_cell -net [[[$cfg_mux findITerm Y] getNet] getName] \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name cfg_balance -net_name cfg_balance]
  $roots_group addInst [$db_block findInst [get_name $cell]]
  set_dont_touch $cell
  detailed_placement
  estimate_parasitics -placement
  set gain [expr {[mean_register_arrival clk_cfg] - $cfg_mean}]
  if {$gain <= 0} {
    error "clock: a delay cell at the clk_cfg root gained nothing"
  }
}

# clk_cfg_out
# The forwarded clock leaves 50 ps after the mean of the clk_cfg registers. In
# the shift mode the port carries the divider as data and must change after the
# registers' clock, as its budget asks, and in the functional mode the AXI
# master then sees the clock about when the AXI slave does. The port gets a
# branch of its own first, so that its delay cells hold back nothing else.
set port [$db_block findBTerm clk_cfg_out]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {[$pin_box xMax] + round(2.0 * $dbu)}]
set port_y [$pin_box yMin]

# a delay cell just ahead of the port, which keeps its net
proc delay_port {port step} {
  set port_net [$port getNet]
  set driver_net [odb::dbNet_create $::db_block u_clock_reset.cfg_out_delay$step]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  set cell [odb::dbInst_create $::db_block [$::db findMaster HB4xp67_ASAP7_75t_R] u_clock_reset.u_cfg_out_delay$step]
  [$cell findITerm A] connect $driver_net
  [$cell findITerm Y] connect $port_net
  $cell setLocation $::port_x $::port_y
  $cell setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set port_target [expr {[mean_register_arrival clk_cfg] + 50.0}]
set gain 60.0
for {set step 0} {$step < 20} {incr step} {
  set port_arrival [get_property [get_ports clk_cfg_out] arrival_max_rise]
  puts [format "clock: clk_cfg_out at %.1f ps, aim %.1f ps, %d delay cells" $port_arrival $port_target $step]
  if {$port_target - $port_arrival < $gain / 2} {
    break
  }
  delay_port $port $step
  set gain [expr {[get_property [get_ports clk_cfg_out] arrival_max_rise] - $port_arrival}]
  if {$gain <= 0} {
    error "clock: a delay cell before clk_cfg_out gained nothing"
  }
}
set_dont_touch [get_cells u_clock_reset.u_cfg_out_delay*]
