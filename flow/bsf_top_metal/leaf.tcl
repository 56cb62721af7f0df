# clock arrival at every sink of the leaf that takes the new register, on the extracted wires at one corner
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)]_$corner.spef
set db_block [ord::get_db_block]

set net [$db_block findNet $metal_leaf]
set file [open $::env(FLOW_OUT) w]
puts $file "pin arrival_ps"
set sum 0.0
set count 0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  puts $file [format "%s %.1f" [get_full_name $pin] $arrival]
  set sum [expr {$sum + $arrival}]
  incr count
}
puts $file [format "mean %.1f over %d sinks" [expr {$sum / $count}] $count]
close $file
