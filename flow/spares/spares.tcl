# spare clusters in the fill of a released routed level
# released cells stay LOCKED through legalization, so only the spares move
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $start_dir/final_$scene.spef
}
set db_block [ord::get_db_block]
set micron [$db_block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/bsf_top/eco_lib.tcl
source flow/bsf_top_eco/edit_lib.tcl

proc read_rows {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [lindex $lines 0]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value $line {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}
set mix [read_rows $spare_mix]
set clusters [read_rows $build_dir/clusters.txt]

remove_fillers
set kept {}
foreach inst [$db_block getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# cells of each cluster at its place, inputs dealt round its tie cells
set spares 0
foreach cluster $clusters {
  set id [dict get $cluster cluster]
  set point [list [expr {round([dict get $cluster x_um] * $micron)}] [expr {round([dict get $cluster y_um] * $micron)}]]
  set ties {}
  set inputs {}
  foreach row $mix {
    set master [[ord::get_db] findMaster [dict get $row master]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $row master]"
    }
    for {set index 0} {$index < [dict get $row count]} {incr index} {
      set inst [odb::dbInst_create $db_block $master spare_${id}_[dict get $row cell]$index]
      place_at $inst $point
      if {[string match TIE* [$master getName]]} {
        set net [odb::dbNet_create $db_block [$inst getName]_net]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        lappend ties $net
        continue
      }
      incr spares
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend inputs $iterm
        }
      }
    }
  }
  if {![llength $ties]} {
    error "spares: cluster $id has no tie cell"
  }
  set count 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$count % [llength $ties]}]]
    incr count
  }
}
puts "spares: $spares spares in [llength $clusters] clusters"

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

# how far legalizing took each spare from its cluster's place
set file [open $report_dir/spares_places.txt w]
puts $file "instance master x_um y_um moved_um"
set farthest 0.0
set places {}
foreach cluster $clusters {
  dict set places [dict get $cluster cluster] [list [dict get $cluster x_um] [dict get $cluster y_um]]
}
foreach inst [$db_block getInsts] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> id]} {
    continue
  }
  lassign [dict get $places $id] place_x place_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set moved [expr {abs($x - $place_x) + abs($y - $place_y)}]
  set farthest [expr {max($farthest, $moved)}]
  puts $file [format "%s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y $moved]
}
close $file
puts [format "spares: legalized within %.2f um of their cluster's place" $farthest]

set stage [file tail [file rootname $::env(FLOW_OUT)]]
set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/${stage}_drc.rpt]

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
if {$drc_count} {
  error "spares: routing left $drc_count violations, listed in $report_dir/${stage}_drc.rpt"
}
eco_report $stage
