# ECO, second session: the functional mode on the routed wires
# Setup misses that remain at routing end on paths that carry shift mode hold
# cells (the ingress inputs), because the hold stage pads them on placement
# estimates and routing then adds its own buffers. This session lists the hold
# cells on the worst path of each missing end whose removal the functional
# mode's own hold allows; the next session removes those that the shift mode's
# hold allows too.
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $build_dir/eco_clock.spef
}

set candidates {}
set ends [find_timing_paths -path_delay max -slack_max [expr {$eco_setup_margin * 1e-12}] \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![string match hold* [get_full_name $cell]] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $candidates $name]} {
      continue
    }
    # the cell's delay at FF, where hold is tightest, against the functional hold through it
    set input [get_pins $name/A]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack - $delay >= $eco_hold_margin} {
      dict set candidates $name [format %.1f [expr {[$path_end slack] * 1e12}]]
    }
  }
}

set file [open $build_dir/eco_candidates.txt w]
dict for {name slack} $candidates {
  puts $file "$name $slack"
}
close $file
puts "eco: [llength $ends] ends within $eco_setup_margin ps of setup, [dict size $candidates] hold cells on their paths that the functional hold can spare"

