set db [ord::get_db]
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set lockup_master [$db findMaster $lockup_latch]
set group_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# the port or register behind a net, through buffers and inverters
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [net_source [$input getNet]]
        }
      }
    }
    if {[$master isSequential]} {
      return [list register $inst]
    }
    return [list logic $inst]
  }
  return [list none {}]
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_domain {inst} {
  set source [net_source [[$inst findITerm CLK] getNet]]
  lassign $source kind driver
  if {$kind ne "port" && $driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
    return [clock_domain $driver]
  }
  return $driver
}

# a domain for the report: its clock port, or the clock mux or divider that starts it
proc domain_name {domain} {
  if {[string match *_p_odb__dbInst $domain]} {
    return [plain_name $domain]
  }
  return $domain
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc new_net {name} {
  global db_block
  set net [odb::dbNet_create $db_block $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name exists"
  }
  return $net
}

# scan flip-flops with their domain and place
set flops {}
array set domain {}
array set first_stage {}
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain($inst) [clock_domain $inst]
  lappend flops $inst
}
foreach inst $flops {
  set source [net_source [[$inst findITerm D] getNet]]
  set kind [lindex $source 0]
  set from [lindex $source 1]
  set first_stage($inst) [expr {
    ($kind eq "port" && [lsearch -exact $scan_async_inputs $from] >= 0) ||
    ($kind eq "register" && [info exists domain($from)] && $domain($from) ne $domain($inst))}]
}

array set domain_size {}
foreach inst $flops {
  incr domain_size($domain($inst))
}
set domains [lsort -command {apply {{a b} {expr {$::domain_size($b) - $::domain_size($a)}}}} [array names domain_size]]
set main_domain [lindex $domains 0]

# slices of equal count from west to east, one chain each
set by_x {}
foreach inst $flops {
  lassign [inst_center $inst] x y
  lappend by_x [list $inst $x $y]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]

# snake bands of 20 rows
set band [expr {int(5.4 * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set slice [lrange $by_x $start [expr {$end - 1}]]
  set start $end

  # up the west half, across the other domains, down the east half
  set middle [lindex [lindex $slice [expr {[llength $slice] / 2}]] 1]
  set west {}
  set east {}
  set other {}
  foreach item $slice {
    lassign $item inst x y
    set row [expr {$y / $band}]
    if {$domain($inst) ne $main_domain} {
      lappend other [list $inst [lsearch -exact $domains $domain($inst)] $x]
    } elseif {$x < $middle} {
      lappend west [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      lappend east [list $inst $row [expr {$row % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach item [lsort -integer -increasing -index 1 [lsort -integer -index 2 $west]] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $other]] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $east]] {
    lappend order [lindex $item 0]
  }

  # a chain never ends on a synchronizer's first stage
  set keep [expr {[llength $order] - 1}]
  while {$keep >= 0 && $first_stage([lindex $order $keep])} {
    incr keep -1
  }
  if {$keep < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]

  # nor is one followed by a lockup latch: it trades places with a flip-flop of its domain that is followed by
  # another of that domain
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set inst [lindex $order $index]
    if {!$first_stage($inst) || $domain($inst) eq $domain([lindex $order [expr {$index + 1}]])} {
      continue
    }
    set swap -1
    for {set other 0} {$other < $index} {incr other} {
      set candidate [lindex $order $other]
      if {$domain($candidate) eq $domain($inst) && !$first_stage($candidate)
          && $domain([lindex $order [expr {$other + 1}]]) eq $domain($inst)} {
        set swap $other
      }
    }
    if {$swap < 0} {
      error "scan stitch: chain $chain has no place for the synchronizer first stage [plain_name $inst]"
    }
    set order [lreplace [lreplace $order $index $index [lindex $order $swap]] $swap $swap $inst]
  }
  lappend chains $order
}

# stitch, with a lockup latch where the domain changes
if {![info exists scan_first_port]} {
  set scan_first_port 0
}
set lockups 0
set report {}
set chain 0
foreach order $chains {
  set port [expr {$scan_first_port + $chain}]
  set scan_in [$db_block findNet "scan_in\[$port\]"]
  set previous {}
  set previous_net $scan_in
  set chain_lockups 0
  foreach inst $order {
    if {$previous ne {} && $domain($previous) ne $domain($inst)} {
      set latch [odb::dbInst_create $db_block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [new_net "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [inst_center $previous] x1 y1
      lassign [inst_center $inst] x2 y2
      place_at $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous $inst
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net "scan_[$inst getId]_qn"]
      $output connect $previous_net
    }
  }

  # the chain's output replaces the constant on scan_out
  set scan_out [$db_block findNet "scan_out\[$port\]"]
  set driver {}
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] connect $previous_net
  } else {
    if {$driver ne {}} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $db_block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out
  }
  lassign [inst_center $previous] x y
  place_at $buffer $x $y

  incr lockups $chain_lockups
  lappend report [list $chain [llength $order] $chain_lockups [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  incr chain
}

# constants left without a reader
foreach inst [$db_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

# scan enable tree: a buffer per group of flip-flops along each chain, one per chain above them
set scan_enable [$db_block findNet scan_en]
set chain 0
set tree_buffers 0
foreach order $chains {
  set top [odb::dbInst_create $db_block $chain_buffer_master "scan_en_chain_$chain"]
  set top_net [new_net "scan_en_net_$chain"]
  [$top findITerm A] connect $scan_enable
  [$top findITerm Y] connect $top_net
  set sum_x 0
  set sum_y 0
  set groups 0
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_group} {
    set members [lrange $order $first [expr {$first + $scan_enable_group - 1}]]
    set leaf [odb::dbInst_create $db_block $group_buffer_master "scan_en_group_${chain}_$groups"]
    set leaf_net [new_net "scan_en_net_${chain}_$groups"]
    [$leaf findITerm A] connect $top_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach inst $members {
      [$inst findITerm SE] connect $leaf_net
      lassign [inst_center $inst] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    place_at $leaf $x $y
    incr sum_x $x
    incr sum_y $y
    incr groups
  }
  place_at $top [expr {$sum_x / $groups}] [expr {$sum_y / $groups}]
  incr tree_buffers [expr {$groups + 1}]
  incr chain
}

global_connect

# timing repair sees scan_en as a constant and would take the tree apart, so
# it is kept as built
set_dont_touch [get_cells scan_en_*]
set_dont_touch [get_nets scan_en_*]

# chain report
set lengths [lmap row $report {lindex $row 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set file [open $::env(FLOW_SCAN_REPORT) w]
puts $file [format "%-6s %7s %8s  %s" chain length lockups "first / last"]
foreach row $report {
  lassign $row chain length chain_lockups first last
  puts $file [format "%-6d %7d %8d  %s / %s" $chain $length $chain_lockups $first $last]
}
set synchronizers 0
foreach inst $flops {
  incr synchronizers $first_stage($inst)
}
puts $file [format "flops %d, domains %s, synchronizer first stages %d, lockup latches %d, scan enable buffers %d, spread %.1f%%" \
  $total [join [lmap name $domains {domain_name $name}] ,] $synchronizers $lockups $tree_buffers $spread]
close $file
set file [open $::env(FLOW_SCAN_ORDER) w]
set chain 0
foreach order $chains {
  foreach inst $order {
    puts $file "$chain [plain_name $inst] $domain($inst)"
  }
  incr chain
}
close $file
puts "scan stitch: [llength $chains] chains of $shortest to $longest flip-flops (spread [format %.1f $spread]%), $lockups lockup latches"
if {$spread > 10.0} {
  error "scan stitch: chains differ by more than 10%"
}
