source scripts/checks/read_levels.tcl

# the reference pin of each clock, from the constraints as the session applied them
write_sdc $::env(FLOW_OUT).sdc
set references {}
set file [open $::env(FLOW_OUT).sdc]
foreach line [split [read $file] \n] {
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "reference: no clock beside the reference pin in: $line"
  }
  dict set references $clock $pin 1
}
close $file

set out [open $::env(FLOW_OUT).tmp w]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "reference: $clock has [dict size $pins] reference pins: [dict keys $pins]"
  }
  puts $out [list $clock [lindex [dict keys $pins] 0]]
}
close $out
if {![dict size $references]} {
  error "reference: no port delay has a reference pin"
}
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)
