# ECO, third session: the shift mode on the routed wires, and the routing
# Each hold cell that the first session listed is taken out where the shift
# mode's hold at every end behind it keeps the margin, and put back otherwise.
# Hold misses of the shift mode are then repaired, and the nets whose pins
# changed or moved are routed again.
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $build_dir/eco_clock.spef
}
set db_block [ord::get_db_block]
set report_dir $build_dir/reports

source flow/bsf_top/eco_lib.tcl
set pins_before [net_pins]
set places_before [cell_places]

global_route -start_incremental

# an input moved to another net, its cell kept from repair as it was
proc move_to {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# a hold cell taken out: its loads join its input net
proc bypass {name} {
  set inst [$::db_block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$in_net getName] \
    [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] [$out_net getName]]
  $inst setDoNotTouch 0
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
  foreach iterm $loads {
    move_to $iterm $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $record
}

# and put back as it was
proc restore {record} {
  lassign $record name master location orient in_name load_names out_name
  set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $::db_block $out_name]
  [$inst findITerm A] connect [$::db_block findNet $in_name]
  [$inst findITerm Y] connect $out_net
  foreach load $load_names {
    move_to [$::db_block findITerm $load] $out_net
  }
  $inst setDoNotTouch 1
}

set taken 0
set kept 0
set file [open $build_dir/eco_candidates.txt]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 0]
  if {[$db_block findInst $name] eq "NULL"} {
    error "eco: hold cell $name is not in the layout"
  }
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  set record [bypass $name]
  set worst 1e9
  foreach pin $ends {
    if {[get_full_name $pin] ne ""} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < $eco_hold_margin} {
    restore $record
    incr kept
  } else {
    incr taken
  }
}
puts "eco: $taken hold cells taken out, $kept kept for the shift mode's hold"

# the shift mode's remaining hold misses, and no padding where hold is met,
# which by default took 4,057 cells for 125 ends that missed
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
global_connect

# wires of every net whose pins changed or whose cells moved or changed
set touched [touched_nets $pins_before $places_before]
set drc_count [eco_route $touched $report_dir/eco_drc.rpt]
write_db $::env(FLOW_OUT)
# the hold-fix check counts the cells that first appear here as the shift mode's
write_def [file rootname $::env(FLOW_OUT)].def
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_drc.rpt"
}
eco_report eco
