set corners {SS TT FF}
source flow/lib/setup.tcl
read_db $::env(FLOW_IN)

# The port budgets refer to the register nearest the mean clock arrival. With the routed
# parasitics of all three corners loaded, one register is chosen that is nearest at every corner.
foreach scene $corners {
  read_spef -corner $scene [file rootname $::env(FLOW_IN)]_$scene.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(FLOW_OUT)

# The driving cell is written with the name of the slow corner's library, which a session at
# another corner lacks, so the name is dropped and the timer takes the cell from whichever
# library it has read.
set file [open $::env(FLOW_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(FLOW_OUT) w]
puts -nonewline $file $text
close $file
