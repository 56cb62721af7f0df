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

proc gate_entries {tree_nets} {
  set entries {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match ICG* [[$inst getMaster] getName]]} {
        set flops [lindex [branch_nets [[$inst findITerm GCLK] getNet]] 1]
        if {[llength $flops]} {
          lappend entries [list $inst $iterm [branch_mean $flops]]
        }
      }
    }
  }
  return $entries
}

proc gate_spread {tree_nets} {
  set means [lsort -real [lmap entry [gate_entries $tree_nets] {lindex $entry 2}]]
  return [list [llength $means] [lindex $means 0] [lindex $means [expr {[llength $means] / 2}]] [lindex $means end]]
}

# Each gate whose registers' mean lies more than the tolerance from the gates'
# median is hung on the root tree net whose driver is nearest in time to where
# its clock pin should be, allowing a few ps for the short wire. Only drivers
# within reach of the gate count, since the root tree also runs out to the
# ungated registers across the die.
proc balance_gates {root_net tolerance reach} {
  set tree_nets [root_tree_nets $root_net]
  lassign [gate_spread $tree_nets] count low median high
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach entry [gate_entries $tree_nets] {
    lassign $entry gate clock_pin mean
    if {abs($mean - $median) <= $tolerance} {
      continue
    }
    set aim [expr {[pin_arrival $clock_pin] - ($mean - $median)}]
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
      puts [format "gates: %s at %.1f ps, clock pin from %.1f ps to about %.1f ps" [$gate getName] $mean \
        [pin_arrival $clock_pin] [expr {[driver_arrival $best] + 5.0}]]
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  puts [format "gates: %d clk_core gates, register means %.1f to %.1f ps, median %.1f ps, %d moved" \
    $count $low $high $median $moved]
  return $moved
}
