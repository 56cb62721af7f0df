# known start of the configuration side, and chain outputs gated by scan_en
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
source flow/bsf_top_eco/edit_lib.tcl

# names that the patched RTL's netlist gives the new registers, and the cells of this session
set start_names {{u_clock_reset.cfg_start\[0\]$_DFFE_PP_} {u_clock_reset.cfg_start\[1\]$_DFFE_PP_}}
set held_registers {
  {u_clock_reset.u_cfg_sync.stage2$_DFF_P_}
  {u_axi_slave.request$_DFFE_PP_}
}
set flop_master SDFHx4_ASAP7_75t_R
set hold_gate_masters {OR2x4_ASAP7_75t_R NOR2x2_ASAP7_75t_R}
set chain_gate_master AND2x2_ASAP7_75t_R
set chain_enable_master BUFx12f_ASAP7_75t_L
set chain_enable_group 12

proc find_inst {name} {
  set inst [$::db_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the layout"
  }
  return $inst
}

proc new_inst {master name point} {
  set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name ($master) could not be made"
  }
  place_at $inst $point
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::db_block $name]
  if {$net eq "NULL"} {
    error "eco: net $name could not be made"
  }
  return $net
}

# a pin joined to a net, the net's and the cell's keep flags left as they were
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
}

# a pin moved from its net to another, keep flags left as they were
proc shift_to {iterm net} {
  set old [$iterm getNet]
  set old_kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $old_kept
  $inst setDoNotTouch $inst_kept
  attach $iterm $net
}

# a cell that only passes its input on
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# loads of a net that serve the scan chain alone: scan inputs, and buffers
# whose every load serves the chain alone
proc chain_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![is_buffer $inst]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [net_loads $out] {
    if {![chain_only $load]} {
      return 0
    }
  }
  return 1
}

# the nets of a port's buffer tree, each with its driver's place
proc tree_nets {port} {
  set net [[$::db_block findBTerm $port] getNet]
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found [list $out [$inst getLocation]]
          lappend queue $out
        }
      }
    }
  }
  if {![llength $found]} {
    error "eco: port $port has no buffer tree"
  }
  return $found
}

proc nearest_net {nets point} {
  lassign $point x y
  set best {}
  set best_distance {}
  foreach entry $nets {
    lassign $entry net place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

remove_fillers
set kept {}
foreach inst [$db_block getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# the release holds cfg_start and its gates where its own RTL has them
set start_in_release [expr {[$db_block findInst [lindex $start_names 0]] ne "NULL"}]

if {!$start_in_release} {
  # cfg_start, behind the divider reset's synchronizer in its chain
  set divider_sync [find_inst {u_clock_reset.u_clk_sync.stage2$_DFF_P_}]
  set divider [find_inst {u_clock_reset.cfg_divider$_DFF_P_}]
  set sync_out [[$divider_sync findITerm QN] getNet]
  set point [$divider_sync getLocation]
  set start_regs {}
  set start_outs {}
  foreach name $start_names {
    set register [new_inst $flop_master $name $point]
    set out [new_net eco_cfg_start_[llength $start_regs]_n]
    attach [$register findITerm QN] $out
    attach [$register findITerm CLK] [[$divider_sync findITerm CLK] getNet]
    attach [$register findITerm SE] [[$divider_sync findITerm SE] getNet]
    lappend start_regs $register
    lappend start_outs $out
  }
  lassign $start_regs first second
  lassign $start_outs first_out started_out
  set stitched 0
  foreach load [net_loads $sync_out] {
    if {[chain_only $load]} {
      shift_to $load $started_out
      incr stitched
    }
  }
  if {$stitched != 1} {
    error "eco: the divider reset's synchronizer feeds $stitched chain loads, not one"
  }
  attach [$first findITerm SI] $sync_out
  attach [$second findITerm SI] $first_out

  # cfg_phase as the released registers read it: the divider's inverted output
  # through the delay buffers that the release placed for hold
  set phase_net [$db_block findNet {u_clock_reset.cfg_phase_delayed}]
  if {$phase_net eq "NULL"} {
    error "eco: the delayed cfg_phase is not in the layout"
  }
  set net $phase_net
  while {[set driver [net_driver $net]] ne $divider} {
    if {![is_buffer $driver]} {
      error "eco: cfg_phase_delayed comes from [$driver getName], not through buffers from the divider"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[[[$divider findITerm QN] getNet] getName] ne [$net getName]} {
    error "eco: cfg_phase_delayed is not the divider's inverted output"
  }

  proc new_cell {master name point pins} {
    set inst [new_inst $master $name $point]
    set out [new_net ${name}_net]
    dict for {pin net} $pins {
      attach [$inst findITerm $pin] $net
    }
    attach [$inst findITerm Y] $out
    return $out
  }

  # with the divider reset released (or scan_mode): the first takes a one where
  # clk_cfg falls and keeps it, the second takes the first where clk_cfg falls
  set released [new_cell INVx1_ASAP7_75t_R eco_cfg_start_released $point [list A $sync_out]]
  set scan_mode_net [nearest_net [tree_nets scan_mode] $point]
  set phase [new_cell INVx1_ASAP7_75t_R eco_cfg_start_phase $point [list A $phase_net]]
  set keep [new_cell NAND2x1_ASAP7_75t_R eco_cfg_start_0_keep $point [list A $phase_net B $first_out]]
  attach [$first findITerm D] [new_cell OA21x2_ASAP7_75t_R eco_cfg_start_0_next $point \
    [list A1 $scan_mode_net A2 $released B $keep]]
  set shift [new_cell AOI22x1_ASAP7_75t_R eco_cfg_start_1_shift $point \
    [list A1 $phase A2 $first_out B1 $phase_net B2 $started_out]]
  attach [$second findITerm D] [new_cell OA21x2_ASAP7_75t_R eco_cfg_start_1_next $point \
    [list A1 $scan_mode_net A2 $released B $shift]]

}
# The held registers: the chain and the register's own hold keep its output,
# every other load takes it with cfg_started. Loads are followed through
# buffers and inverters, and a branch that holds no own-hold load is moved as a
# whole, to the gated output of its polarity.
proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

# the cells between a register's D input and the registers and ports behind it
proc input_cone {register} {
  set cone {}
  set queue [list [[$register findITerm D] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc holds_feedback {iterm cone} {
  set inst [$iterm getInst]
  if {[dict exists $cone [$inst getName]]} {
    return 1
  }
  if {[is_buffer $inst] || [is_inverter $inst]} {
    foreach load [net_loads [output_net $inst]] {
      if {[holds_feedback $load $cone]} {
        return 1
      }
    }
  }
  return 0
}

proc gate_loads {net parity cone gated moved} {
  upvar $moved count
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[string match eco_held_* [$inst getName]] || [chain_only $load]} {
      continue
    }
    if {![holds_feedback $load $cone]} {
      shift_to $load [lindex $gated $parity]
      incr count
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      gate_loads [output_net $inst] [expr {$parity ^ [is_inverter $inst]}] $cone $gated count
    } elseif {![dict exists $cone [$inst getName]]} {
      error "eco: [$inst getName] serves both the register's hold and other loads"
    }
  }
}

if {!$start_in_release} {
  set index 0
  foreach name $held_registers {
    set register [find_inst $name]
    set out [[$register findITerm QN] getNet]
    set cone [input_cone $register]
    set point [$register getLocation]
    # the inverted output gated by an OR, the true output by a NOR of the inverted ones
    set gated {}
    foreach parity {0 1} master $hold_gate_masters {
      set gate [new_inst $master eco_held_${index}_$parity $point]
      set net [new_net eco_held_${index}_${parity}_net]
      attach [$gate findITerm A] $out
      attach [$gate findITerm B] $started_out
      attach [$gate findITerm Y] $net
      lappend gated $net
    }
    set count 0
    gate_loads $out 0 $cone $gated count
    foreach parity {0 1} {
      set net [lindex $gated $parity]
      if {![llength [net_loads $net]]} {
        set gate [net_driver $net]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
      }
    }
    puts "eco: $name: $count loads take it with cfg_started"
    if {!$count} {
      error "eco: $name has no load outside its hold and the chain"
    }
    incr index
  }
  puts "eco: cfg_start added, [llength $held_registers] registers held until cfg_started is set"
} else {
  puts "eco: cfg_start and its gates are in the release"
}

# The chain outputs. Each gate stands at its port's buffer and takes its
# input. The gates' scan_en inputs are split in halves across their longer
# side, each half with a buffer at its middle, until a group is small enough.
proc grow {source loads master group prefix} {
  set buffer [new_inst $master ${prefix}_[incr ::grow_index] [middle [lmap load $loads {[$load getInst] getLocation}]]]
  set net [new_net [$buffer getName]_net]
  attach [$buffer findITerm A] $source
  attach [$buffer findITerm Y] $net
  if {[llength $loads] <= $group} {
    foreach load $loads {
      attach $load $net
    }
    return
  }
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  grow $net [lrange $sorted 0 [expr {$half - 1}]] $master $group $prefix
  grow $net [lrange $sorted $half end] $master $group $prefix
}
set grow_index 0

set enables {}
foreach bterm [$db_block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {![is_buffer $driver]} {
    error "eco: scan_out\[$bit\] is driven by [$driver getName], not by a buffer"
  }
  set input [$driver findITerm A]
  set chain_net [$input getNet]
  set gated [new_net eco_scan_out_${bit}_gated]
  set gate [new_inst $chain_gate_master eco_scan_out_gate_$bit [$driver getLocation]]
  attach [$gate findITerm A] $chain_net
  attach [$gate findITerm Y] $gated
  shift_to $input $gated
  lappend enables [$gate findITerm B]
}
set gates [llength $enables]
if {$gates != 72} {
  error "eco: $gates chain outputs gated, not 72"
}
set tap [new_inst $chain_enable_master eco_scan_en_buffer [signal_point {port scan_en}]]
attach [$tap findITerm A] [[$db_block findBTerm scan_en] getNet]
set tap_net [new_net eco_scan_en_buffer_net]
attach [$tap findITerm Y] $tap_net
grow $tap_net $enables $chain_enable_master $chain_enable_group eco_scan_out_enable
puts "eco: $gates chain outputs held low outside the shift"

# the chain that takes cfg_started: followed from its output to a port
proc chain_step {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master]) || ($pin eq "A" && [string match eco_scan_out_gate_* [$inst getName]])} {
    return 1
  }
  if {[is_buffer $inst]} {
    set out [output_net $inst]
    foreach bterm [$out getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        return 1
      }
    }
    foreach load [net_loads $out] {
      if {[chain_step $load]} {
        return 1
      }
    }
  }
  return 0
}
if {!$start_in_release} {
  set net $started_out
  set bit {}
  for {set hops 0} {$hops < 5000} {incr hops} {
    foreach bterm [$net getBTerms] {
      regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit
    }
    if {$bit ne {}} {
      break
    }
    set next {}
    foreach load [net_loads $net] {
      if {[chain_step $load]} {
        set next [output_net [$load getInst]]
        break
      }
    }
    if {$next eq {}} {
      error "eco: the chain behind cfg_started stops at net [$net getName]"
    }
    set net $next
  }
  if {$bit eq {}} {
    error "eco: the chain behind cfg_started does not reach a chain output"
  }
  set chain [expr {$bit - 64}]
  if {$chain < 0 || $chain > 7} {
    error "eco: cfg_started went into chain output $bit, not one of the top's own"
  }
  set file [open $report_dir/eco_chain.txt w]
  puts $file "$chain [llength $start_regs]"
  close $file
  puts "eco: cfg_start stitched into the top's chain $chain (scan_out\[$bit\])"
} else {
  close [open $report_dir/eco_chain.txt w]
}

# new cells placed with the released ones locked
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
