proc branch_nets {net} {
  set nets [list $net]
  set flops {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend flops [get_pins [$inst getName]/CLK]
      }
    }
  }
  return [list $nets $flops]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc branch_mean {flops} {
  set sum 0.0
  foreach pin $flops {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# the net that the clock mux drives, found from a gate by walking up its buffers
proc clock_root_net {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc root_tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# each root gate of the tree with its clock pin, its registers' mean and the
# clock pin of the lane below it, if any
proc gate_entries {tree_nets} {
  set entries {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" ||
          ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [branch_nets [[$inst findITerm GCLK] getNet]] nets flops
      if {![llength $flops]} {
        continue
      }
      set lane_pin {}
      foreach branch_net $nets {
        foreach load [$branch_net getITerms] {
          if {[[[$load getInst] getMaster] getName] eq "bsf_lane"} {
            set lane_pin $load
          }
        }
      }
      lappend entries [list $inst $iterm [branch_mean $flops] $lane_pin]
    }
  }
  return $entries
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A lane's flip-flops outnumber its tile buffer's thirteen to one, so a gate
# with a lane is timed by the lane's clock pin plus the median lead of the
# tile buffers' registers over their lane's pin.
proc lane_lead {entries} {
  set leads {}
  foreach entry $entries {
    lassign $entry gate clock_pin mean lane_pin
    if {$lane_pin ne ""} {
      lappend leads [expr {$mean - [pin_arrival $lane_pin]}]
    }
  }
  return [median $leads]
}

proc gate_time {entry lead} {
  lassign $entry gate clock_pin mean lane_pin
  if {$lane_pin eq ""} {
    return $mean
  }
  return [expr {[pin_arrival $lane_pin] + $lead}]
}

proc gate_spread {tree_nets} {
  set entries [gate_entries $tree_nets]
  set lead [lane_lead $entries]
  set times [lsort -real [lmap entry $entries {gate_time $entry $lead}]]
  return [list [llength $times] [lindex $times 0] [median $times] [lindex $times end] $lead]
}

# Where a tile buffer's registers lag its lane's clock pin by more than the
# median lead and the tolerance, the lane's pin gets delay cells ahead of it,
# so that the two sides of the gate meet again.
proc balance_lane_pins {root_net tolerance gain} {
  set entries [gate_entries [root_tree_nets $root_net]]
  set lead [lane_lead $entries]
  set cells 0
  foreach entry $entries {
    lassign $entry gate clock_pin mean lane_pin
    if {$lane_pin eq ""} {
      continue
    }
    set excess [expr {$mean - [pin_arrival $lane_pin] - $lead}]
    set count [expr {int(round($excess / $gain))}]
    if {$excess <= $tolerance || $count < 1} {
      continue
    }
    set lag [expr {$mean - [pin_arrival $lane_pin]}]
    set pin_name [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName]
    set box [$lane_pin getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin_name] \
        -location $location -buffer_name lane_clock_balance -net_name lane_clock_balance]
      set_dont_touch $cell
    }
    puts [format "gates: %s registers %.1f ps behind %s, %.1f ps over the median lead of %.1f ps, %d delay cells" \
      [$gate getName] $lag $pin_name $excess $lead $count]
    incr cells $count
  }
  return $cells
}

# Each gate whose time lies more than the tolerance from the gates' median is
# hung on the root tree net whose driver is nearest in time to where its clock
# pin should be, allowing a few ps for the short wire. Only drivers within
# reach of the gate count, since the root tree also runs out to the ungated
# registers across the die.
proc balance_gates {root_net tolerance reach} {
  set tree_nets [root_tree_nets $root_net]
  set entries [gate_entries $tree_nets]
  lassign [gate_spread $tree_nets] count low median high lead
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach entry $entries {
    lassign $entry gate clock_pin
    set time [gate_time $entry $lead]
    if {abs($time - $median) <= $tolerance} {
      continue
    }
    set aim [expr {[pin_arrival $clock_pin] - ($time - $median)}]
    set best [$clock_pin getNet]
    set best_cost [expr {abs([pin_arrival $clock_pin] - $aim)}]
    lassign [$gate getLocation] gate_x gate_y
    foreach net $tree_nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $reach * $dbu} {
        continue
      }
      set cost [expr {abs([driver_arrival $net] + 5.0 - $aim)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne [$clock_pin getNet]} {
      puts [format "gates: %s at %.1f ps, clock pin from %.1f ps to about %.1f ps" [$gate getName] $time \
        [pin_arrival $clock_pin] [expr {[driver_arrival $best] + 5.0}]]
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  puts [format "gates: %d clk_core gates at %.1f to %.1f ps, median %.1f ps, tile buffers %.1f ps after their lane's pin, %d moved" \
    $count $low $high $median $lead $moved]
  return $moved
}

# the leaves of a clk_core tree that drive registers alone, each with its buffer
proc register_leaves {tree_nets} {
  set leaves {}
  set seen {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets {*}[lindex [branch_nets [[$inst findITerm GCLK] getNet]] 0]
      }
    }
  }
  foreach net $tree_nets {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [get_pins [$inst getName]/CLK]
      } else {
        incr others
      }
    }
    if {[llength $flops] && !$others} {
      lappend leaves [list [$driver getInst] $flops]
    }
  }
  return $leaves
}

# Leaves more than the tolerance ahead of the target get delay cells ahead of
# their buffer, and leaves as far behind it lose the tree stage's delay cells
# ahead of their buffer, about one cell for each gain.
proc balance_leaves {root_net target tolerance gain} {
  set db [ord::get_db]
  set added 0
  set removed 0
  set leaves [register_leaves [root_tree_nets $root_net]]
  foreach leaf $leaves {
    lassign $leaf buffer flops
    set mean [branch_mean $flops]
    set count [expr {int(round(abs($mean - $target) / $gain))}]
    if {abs($mean - $target) <= $tolerance || $count < 1} {
      continue
    }
    if {$mean < $target} {
      set box [$buffer getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$buffer getName]/A] \
          -location $location -buffer_name clock_balance -net_name clock_balance]
        set_dont_touch $cell
      }
      incr added $count
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set input [$buffer findITerm A]
      set cell [[[$input getNet] getFirstOutput] getInst]
      if {![string match clock_balance* [$cell getName]]} {
        break
      }
      set upstream [[$cell findITerm A] getNet]
      set between [$input getNet]
      $cell setDoNotTouch 0
      $between setDoNotTouch 0
      $input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $between
      $input connect $upstream
      incr removed
    }
  }
  puts [format "gates: %d register leaves against %.1f ps, %d delay cells added, %d taken out" \
    [llength $leaves] $target $added $removed]
  return [expr {$added + $removed}]
}

proc leaf_spread {root_net} {
  set means [lsort -real [lmap leaf [register_leaves [root_tree_nets $root_net]] {branch_mean [lindex $leaf 1]}]]
  return [list [llength $means] [lindex $means 0] [median $means] [lindex $means end]]
}
