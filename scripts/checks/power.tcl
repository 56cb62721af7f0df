source scripts/checks/read_levels.tcl

# without clocks every pin, clock pins included, takes its activity from the
# dump; with them the timer gives each clock pin its clock's full rate, and a
# gated or stopped clock would not show
delete_clock [all_clocks]

tee -variable vcd_messages -quiet [list read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)]
if {![regexp {Annotated (\d+) pin activities} $vcd_messages -> annotated]} {
  error "power: the dump annotated no pin ($vcd_messages)"
}
set pins 0
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  lappend leaves $cell
  incr pins [llength [get_pins -of_objects $cell]]
}
incr pins [llength [get_ports *]]

tee -variable power_report -quiet {report_power -digits 6}
set out [open $::env(FLOW_OUT).tmp w]
puts $out "pins $pins $annotated"
foreach line [split $power_report \n] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts $out "power $group $internal $switching $leakage $total"
  }
}
close $out
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)

# each leaf cell's power, and the top's cells with their nets
# a lane instance given to report_power expands to its leaves, which would then be counted twice, so only the
# leaves are passed
if {[info exists ::env(CHECK_INSTANCES)] && $::env(CHECK_INSTANCES) ne ""} {
  report_power -instances $leaves -digits 6 > $::env(CHECK_INSTANCES).tmp
  file rename -force $::env(CHECK_INSTANCES).tmp $::env(CHECK_INSTANCES)

  set out [open $::env(CHECK_CONNECTIONS).tmp w]
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    puts $out [join [list port [get_full_name $port] [get_property $port direction] \
      [expr {$net eq "" ? "-" : [get_full_name $net]}]] \t]
  }
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      set fields [list block [get_full_name $cell] [get_property $cell ref_name]]
    } else {
      if {[get_property $cell liberty_cell] in {"" NULL}} {
        set kind physical
      } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind macro
      } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
      } elseif {[get_property $cell is_sequential]} {
        set kind sequential
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } else {
        set kind logic
      }
      set fields [list cell [get_full_name $cell] [get_property $cell ref_name] $kind]
    }
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && ![get_property $pin is_hierarchical] && [get_property $pin is_clock]} {
        set direction clock
      }
      set net [get_nets -quiet -of_objects $pin]
      lappend fields [get_property $pin lib_pin_name] $direction [expr {$net eq "" ? "-" : [get_full_name $net]}]
    }
    puts $out [join $fields \t]
  }
  close $out
  file rename -force $::env(CHECK_CONNECTIONS).tmp $::env(CHECK_CONNECTIONS)
}
