# shared by the sessions of the top's functional ECO

# a signal of the cone lists: a port, a pin of a cell that the release holds, or a net of the cone
proc signal_net {signal} {
  lassign $signal kind name pin
  switch $kind {
    port {
      # the port's own buffer stands between the port and the logic
      set net [[$::db_block findBTerm $name] getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      set inst [$::db_block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco: $name/$pin is not in the layout"
      }
      return [[$inst findITerm $pin] getNet]
    }
    net {
      set net [$::db_block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block $name]
      }
      return $net
    }
  }
  error "eco: unknown signal $signal"
}

# A port that feeds a cone gets a buffer of its own at its pin, since the cone
# may stand far from the port's own buffer and its loads.
proc port_buffer {name master} {
  set buffer_name eco_${name}_buffer
  set buffer [$::db_block findInst $buffer_name]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $buffer_name]
  [$buffer findITerm A] connect [[$::db_block findBTerm $name] getNet]
  set net [odb::dbNet_create $::db_block ${buffer_name}_net]
  [$buffer findITerm Y] connect $net
  place_at $buffer [signal_point [list port $name]]
  return $net
}

# the strongest cell of the same function and flavor
proc strongest {master} {
  set best $master
  set best_drive 0
  regexp {^(\w+?)x(\d+)} $master -> base drive
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      set name [$other getName]
      if {[regexp "^${base}x(\\d+)(f?)_ASAP7_75t_[string index [lindex [split $master _] end] 0]\$" $name -> size]
          && $size > $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

# where a signal starts, in database units
proc signal_point {signal} {
  lassign $signal kind name pin
  if {$kind eq "port"} {
    set box [[lindex [[$::db_block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$::db_block findInst $name] getLocation]
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_at {inst point} {
  $inst setOrient R0
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# an input moved to another net, its cell kept from repair as it was
proc move_to {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Loads spread over the die are split in halves across their longer side
# until a group is small enough, and each group gets a buffer at its middle.
proc spread {source loads master group prefix} {
  if {[llength $loads] <= $group} {
    set buffer [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] ${prefix}_[incr ::spread_index]]
    set net [odb::dbNet_create $::db_block [$buffer getName]_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      move_to $load $net
    }
    place_at $buffer [middle [lmap load $loads {[$load getInst] getLocation}]]
    return
  }
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  spread $source [lrange $sorted 0 [expr {$half - 1}]] $master $group $prefix
  spread $source [lrange $sorted $half end] $master $group $prefix
}
set spread_index 0

proc compare_axis {axis first second} {
  return [expr {[lindex [[$first getInst] getLocation] $axis] - [lindex [[$second getInst] getLocation] $axis]}]
}
