set_thread_count $::env(FLOW_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_IN)
link_design $::env(FLOW_BLOCK)
set faults {}

# the text, which the chip team reads without this flow or the sign-off's procedures
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
foreach line [regexp -all -inline -line {^.*/opt\y.*$} $text] {
  lappend faults "path: $line"
}
foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
  lappend faults "source: $line"
}

# the constraints on the netlist alone
set messages ""
if {[catch {tee -variable messages -quiet [list read_sdc $::env(FLOW_SDC)]} error]} {
  if {[regexp {invalid command name} $error]} {
    lappend faults "command: $error"
  } else {
    lappend faults "error: $error"
  }
}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
  if {[regexp {not found|does nothing|is dropped|matches nothing} $line]} {
    lappend faults "name: $line"
  } else {
    lappend faults "warning: $line"
  }
}
if {![llength [all_clocks]]} {
  lappend faults "clock: the constraints define no clock"
}

set file [open $::env(FLOW_OUT).tmp w]
puts $file "sdc $::env(FLOW_SDC)"
puts $file "corner $::env(FLOW_CORNER)"
puts $file "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts $file "faults [llength $faults]"
foreach fault $faults {
  puts $file $fault
}
close $file
if {[llength $faults]} {
  file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT).failed
  error "hand-off constraints: [llength $faults] faults, listed in $::env(FLOW_OUT).failed"
}
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)
