# Scan chains in tree order
# The chains are stitched by place before the tree exists, so neighbours in a
# chain often hang on different branches, and every such hop of a direct QN to
# SI connection needs hold buffers against the skew and the derates of the
# branches. Once the tree is built, the flip-flops between two lockup latches
# are stitched again, leaf by leaf, each leaf's flip-flops in a short path. A
# chain keeps its members, its lockup latches, its length and its last
# flip-flop, which is never a synchronizer's first stage.
set db_block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flip-flop's scan input or lockup latch that a net feeds, through buffers, or
# end where it reaches the chain's output port
proc chain_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return end
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") ||
        ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc output_net {inst} {
  set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
  return [[$inst findITerm $pin] getNet]
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# a short path through {item {x y}} pairs, nearest first from a start
proc nearest_path {items start} {
  set path {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      lassign [lindex $item 1] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend path $item
    lassign [lindex $item 1] x y
    set items [lreplace $items $best $best]
  }
  return $path
}

# buffers left driving nothing once a scan input has moved
proc drop_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [[$driver getInst] isDoNotTouch]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set buffer [$driver getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
}

# The nets that a move leaves are cleared of idle buffers only once the whole
# chain is stitched again, since a later move may still use them.
set left_nets {}
proc move_input {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net eq $net} {
    return
  }
  $iterm disconnect
  lappend ::left_nets [$old_net getName]
  $iterm connect $net
}

proc drop_left_nets {} {
  foreach name $::left_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      drop_idle_buffers $net
    }
  }
  set ::left_nets {}
}

proc hops {flops} {
  set count 0
  set previous {}
  foreach inst $flops {
    set leaf [leaf_of $inst]
    if {$previous ne {} && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

set order_file [open $build_dir/scan_chains.txt]
set old_lines [split [string trim [read $order_file]] \n]
close $order_file
set domain_of {}
foreach line $old_lines {
  lassign [split $line] chain_number name domain
  dict set domain_of $name $domain
}

set new_lines {}
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  set scan_in [$db_block findNet "scan_in\[$port\]"]

  # segments of flip-flops, each with the net that enters it and the input that it feeds
  set segments {}
  set flops {}
  set entry $scan_in
  set net $scan_in
  while 1 {
    set load [chain_load $net]
    if {$load eq ""} {
      error "scan order: chain $chain breaks after [$net getName]"
    }
    if {$load eq "end"} {
      lappend segments [list $entry $flops end]
      break
    }
    set inst [$load getInst]
    set net [output_net $inst]
    # a lockup latch, or a flip-flop whose output may not be touched (the
    # divider), ends a segment and stays where it is
    if {[string match SDF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI" && ![$net isDoNotTouch]} {
      lappend flops $inst
    } else {
      lappend segments [list $entry $flops $load]
      set flops {}
      set next [chain_load $net]
      set entry [expr {$next eq "end" ? $net : [$next getNet]}]
    }
  }

  set chain_order {}
  set last_index [expr {[llength $segments] - 1}]
  set index 0
  foreach segment $segments {
    lassign $segment entry flops exit
    incr hops_before [hops $flops]
    # a scan input on a net that may not be touched stays first
    set first {}
    if {[llength $flops] && [[[[lindex $flops 0] findITerm SI] getNet] isDoNotTouch]} {
      set first [lindex $flops 0]
      set flops [lrange $flops 1 end]
      set entry [output_net $first]
    }
    set fixed {}
    if {$index == $last_index && [llength $flops]} {
      set fixed [lindex $flops end]
      set flops [lrange $flops 0 end-1]
    }
    incr index

    # leaves in a short path from the segment's first flip-flop, then each leaf's flip-flops
    set ordered {}
    if {[llength $flops]} {
      set leaves {}
      foreach inst $flops {
        dict lappend leaves [[leaf_of $inst] getName] $inst
      }
      set groups {}
      dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
          lassign [center_of $inst] x y
          incr sum_x $x
          incr sum_y $y
        }
        lappend groups [list $members [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
      }
      set start [center_of [lindex $flops 0]]
      foreach group [nearest_path $groups $start] {
        set items [lmap inst [lindex $group 0] {list $inst [center_of $inst]}]
        foreach item [nearest_path $items $start] {
          lappend ordered [lindex $item 0]
          set start [lindex $item 1]
        }
      }
    }
    # A synchronizer's first stage feeds its second stage alone, so none may
    # sit ahead of a lockup latch.
    if {$exit ne "end" && [llength $ordered] &&
        [string match *_sync*.stage1* [[lindex $ordered end] getName]]} {
      for {set spare [expr {[llength $ordered] - 2}]} {$spare >= 0} {incr spare -1} {
        if {![string match *_sync*.stage1* [[lindex $ordered $spare] getName]]} {
          break
        }
      }
      if {$spare < 0} {
        error "scan order: a segment of chain $chain holds only synchronizer first stages"
      }
      set ordered [concat [lreplace $ordered $spare $spare] [list [lindex $ordered $spare]]]
    }
    if {$fixed ne {}} {
      lappend ordered $fixed
    }
    incr hops_after [hops [concat $first $ordered]]

    # stitched again from the entry, the next lockup latch or the output after the last
    set previous_net $entry
    foreach inst $ordered {
      move_input [$inst findITerm SI] $previous_net
      set previous_net [output_net $inst]
    }
    if {[llength $ordered] && $exit ne "end"} {
      move_input $exit $previous_net
      set exit_inst [$exit getInst]
      if {[string match scan_lockup_* [$exit_inst getName]]} {
        move_input [$exit_inst findITerm CLK] [leaf_of [lindex $ordered end]]
      }
    }
    lappend chain_order {*}$first {*}$ordered
    if {$exit ne "end" && [string match SDF* [[[$exit getInst] getMaster] getName]]} {
      lappend chain_order [$exit getInst]
    }
  }
  drop_left_nets
  foreach inst $chain_order {
    set name [string map {\\ {}} [$inst getName]]
    lappend new_lines "$chain $name [dict get $domain_of $name]"
  }
}

if {[llength $new_lines] != [llength $old_lines]} {
  error "scan order: [llength $new_lines] flip-flops in the chains, [llength $old_lines] before"
}
set order_file [open $build_dir/scan_chains.txt w]
foreach line $new_lines {
  puts $order_file $line
}
close $order_file
puts "scan order: $scan_chains chains stitched leaf by leaf, hops between leaves $hops_before before, $hops_after after"

# Each leaf buffer of the scan enable drives 24 scan enables over up to 25 um,
# which a BUFx2 does at 330 ps of slew at SS, against the 250 ps limit.
set enable_buffers 0
foreach inst [$db_block getInsts] {
  if {[string match scan_en_group_* [$inst getName]] && [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_R"} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    $inst setDoNotTouch $kept
    incr enable_buffers
  }
}
puts "scan order: $enable_buffers scan enable leaf buffers made BUFx4"

# A top chain spans up to half the die, and one chain buffer driving its 25
# leaf buffers over that span gave their inputs 260 ps of slew at SS, against
# the 250 ps limit. A middle level of buffers takes the leaves in groups of up
# to six along a short path from the chain buffer, each at its group's centre.
set mid_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set mid_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_buffer [$db_block findInst scan_en_chain_$chain]
  set trunk [$db_block findNet scan_en_net_$chain]
  if {$chain_buffer eq "NULL" || $trunk eq "NULL"} {
    error "scan order: no scan enable buffer for chain $chain"
  }
  set leaves {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves [list $iterm [center_of [$iterm getInst]]]
    }
  }
  set path [nearest_path $leaves [center_of $chain_buffer]]
  # the tree is kept from repair, and kept nets and cells take no new connection
  $trunk setDoNotTouch 0
  set group 0
  for {set first 0} {$first < [llength $path]} {incr first 6} {
    set members [lrange $path $first [expr {$first + 5}]]
    set mid [odb::dbInst_create $db_block $mid_master "scan_en_mid_${chain}_$group"]
    set mid_net [odb::dbNet_create $db_block "scan_en_net_${chain}_mid$group"]
    [$mid findITerm A] connect $trunk
    [$mid findITerm Y] connect $mid_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm center
      set leaf [$iterm getInst]
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $iterm disconnect
      $iterm connect $mid_net
      $leaf setDoNotTouch $kept
      incr sum_x [lindex $center 0]
      incr sum_y [lindex $center 1]
    }
    set count [llength $members]
    $mid setLocation [expr {$sum_x / $count - [$mid_master getWidth] / 2}] \
      [expr {$sum_y / $count - [$mid_master getHeight] / 2}]
    $mid setPlacementStatus PLACED
    $mid setDoNotTouch 1
    $mid_net setDoNotTouch 1
    incr group
    incr mid_buffers
  }
  $trunk setDoNotTouch 1
}
global_connect
puts "scan order: $mid_buffers scan enable buffers between the chain buffers and the leaves"
