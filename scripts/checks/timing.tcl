source scripts/checks/read_levels.tcl

set out [open $::env(FLOW_OUT).tmp w]

# drivers of loaded nets without parasitics
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts $out "unannotated [llength $unannotated] [lrange $unannotated 0 9]"
if {[info exists ::check_references_used]} {
  dict for {clock pin} $::check_references_used {
    puts $out "reference $clock $pin"
  }
}

# slack, setup and hold, with the clock gating checks that the timer infers on
# clock muxes kept apart, as sign-off keeps them
foreach {side key} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e-9]
  foreach kind {data gating} {
    set worst($kind) {}
    set total($kind) 0.0
    set failing($kind) 0
  }
  foreach end $ends {
    set kind [expr {[$end is_gated_clock] ? "gating" : "data"}]
    set slack [expr {[$end slack] * 1e12}]
    if {$worst($kind) eq "" || $slack < $worst($kind)} {
      set worst($kind) $slack
    }
    if {$slack < 0} {
      set total($kind) [expr {$total($kind) + $slack}]
      incr failing($kind)
    }
  }
  if {$worst(data) eq ""} {
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_gated_clock]} {
        set worst(data) [expr {[$end slack] * 1e12}]
        break
      }
    }
  }
  if {$worst(data) eq ""} {
    error "timing: no $key check outside clock gating"
  }
  puts $out [format "%s %.1f %.1f %d" $key $worst(data) $total(data) $failing(data)]
  if {$worst(gating) ne ""} {
    puts $out [format "gating_%s %.1f %.1f %d" $key $worst(gating) $total(gating) $failing(gating)]
  }
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(FLOW_OUT).$key.rpt
}

# clock arrival at the kit's flip-flops and latches, without derates, which
# belong to the timing margins and not to the tree; the latest late arrival
# against the earliest early one, as the clock latency report takes them
unset_timing_derate

# a register that makes a generated clock, such as the clk_cfg divider, is
# part of that clock's path and is taken early on purpose, so it is left out
set clock_makers {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
    set cell_name [get_full_name $cell]
    if {$cell_name ne "" && $cell_name ni $clock_makers} {
      lappend clock_makers $cell_name
    }
  }
}
puts $out "clock_makers [llength $clock_makers] $clock_makers"

foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  foreach table {count low high earliest latest} {
    array unset $table
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]] || [get_full_name $cell] in $clock_makers} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
      continue
    }
    set pin_name [get_full_name $pin]
    set group [expr {[string match u_lane* $pin_name] ? "lanes" : "top"}]
    foreach key [list all $group] {
      incr count($key)
      if {![info exists low($key)] || $early < $low($key)} {
        set low($key) $early
        set earliest($key) $pin_name
      }
      if {![info exists high($key)] || $late > $high($key)} {
        set high($key) $late
        set latest($key) $pin_name
      }
    }
  }
  foreach group {all lanes top} {
    if {![info exists count($group)]} {
      continue
    }
    puts $out [format "clock %s %s %d %.1f %.1f %.1f %s %s" $name $group $count($group) $low($group) $high($group) \
      [expr {$high($group) - $low($group)}] $earliest($group) $latest($group)]
  }
}
close $out
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)
