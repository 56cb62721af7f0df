# shared by the two sessions of the top's ECO
# each net's pins, and each cell's place and master, to find what the edits touch
proc net_pins {} {
  set pins {}
  foreach net [$::db_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [$::db_block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
# the nets whose pins changed, or whose cells moved or changed, since a snapshot
proc touched_nets {pins_before places_before} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      foreach iterm [[$::db_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  return [dict keys $touched]
}

# The touched nets routed again: their wires go, global routing takes up what
# changed since global_route -start_incremental, and the router wires the rest.
# Returns the router's violations.
proc eco_route {touched drc_report} {
  set rewired 0
  foreach name $touched {
    set net [$::db_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: [llength $touched] nets touched, $rewired of them routed before"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set file [open $drc_report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# parasitics of the routed result, and its figures
proc eco_report {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
  report_checks -path_delay max -corner SS -group_path_count 5 > $::report_dir/${stage}_paths.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 > $::report_dir/${stage}_hold_paths.rpt
  report_checks -path_delay min -corner SS -group_path_count 5 >> $::report_dir/${stage}_hold_paths.rpt
  write_figures $stage $::report_dir/${stage}_figures.txt
  write_hold_share $::report_dir/${stage}_figures.txt
}
