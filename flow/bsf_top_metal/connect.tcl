# the spares of release 1.2's top wired into CLOCK_CTRL; no cell moves or changes, and no wire goes yet
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the patch: one pin a line, moved from its net (a tie net for a spare) to the one named
set file [open flow/bsf_top_metal/patch.txt]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set places_before {}
foreach inst [$db_block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set touched {}
set new_nets {}
set moved {}
foreach line $lines {
  lassign $line inst_name pin_name net_name
  set inst [$db_block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set net [$db_block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      error "metal: $net_name is not in the layout"
    }
    set net [odb::dbNet_create $db_block $net_name]
    dict set new_nets $net_name 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    error "metal: [pin_name $iterm] is on $net_name already"
  }

  # dont_touch, where the flow set it, holds only while the pins change
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set touched $net_name 1
  lappend moved [list [pin_name $iterm] [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}
foreach inst [$db_block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
    error "metal: [$inst getName] changed place or master"
  }
}
if {[llength [$db_block getInsts]] != [dict size $places_before]} {
  error "metal: the cell count changed"
}

# every pin moved, and every net touched, by kind; their wires stay for the router to mend
set file [open $report_dir/metal_pins.txt w]
puts $file "pin from to"
foreach row $moved {
  puts $file [join $row " "]
}
close $file
set file [open $report_dir/touched_nets.txt w]
puts $file "net kind pins routed_um"
set micron [$db_block getDbUnitsPerMicron]
foreach name [lsort [dict keys $touched]] {
  set net [$db_block findNet $name]
  if {[dict exists $new_nets $name]} {
    set kind new
  } elseif {[string match spare_*_tie*_net $name]} {
    set kind tie
  } elseif {[$net getSigType] eq "CLOCK"} {
    set kind clock
  } else {
    set kind released
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($micron)}]
  }
  puts $file [format "%s %s %d %.1f" $name $kind [llength [$net getITerms]] $length]
}
close $file
puts "metal: [llength $moved] pins moved, [dict size $touched] nets touched, [dict size $new_nets] of them new"

# the spares that the change uses, every pin with its net
set file [open $report_dir/used_spares.txt w]
puts $file "instance cluster master pin net"
set used {}
foreach row $moved {
  if {[regexp {^(spare_(c\d+)_\w+)/} [lindex $row 0] -> name cluster]} {
    dict set used $name $cluster
  }
}
foreach name [lsort [dict keys $used]] {
  set inst [$db_block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $file [format "%s %s %s %s %s" $name [dict get $used $name] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
close $file

# the new paths on placement estimates, before any wire is drawn
estimate_parasitics -placement
set paths $report_dir/connect_paths.rpt
close [open $paths w]
foreach name [lsort [dict keys $new_nets]] {
  foreach scene $corners {
    report_checks -through [get_nets $name] -path_delay max -corner $scene -digits 1 >> $paths
    report_checks -through [get_nets $name] -path_delay min -corner $scene -digits 1 >> $paths
  }
}
write_figures connect $report_dir/connect_figures.txt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [fill_cells $vts] [file rootname $::env(FLOW_OUT)].v
