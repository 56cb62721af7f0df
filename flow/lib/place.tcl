source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

# a buffer behind every input, placed by hand where case analysis holds the port constant
if {[info exists case_inputs]} {
  buffer_ports -inputs
  # a level whose inputs run far keeps their buffers from setup repair, which
  # otherwise takes one out where the port's own path is the worst
  # (buffer_ports leaves a port alone that drives a buffer of global placement's already)
  if {[info exists keep_port_buffers] && $keep_port_buffers} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setDoNotTouch 1
        }
      }
    }
  }
  foreach port $case_inputs {
    set_dont_touch [insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered]
  }
}

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt
report_design_area > $report_dir/place_area.rpt
report_cell_usage -verbose > $report_dir/place_cells.rpt
write_figures place $report_dir/place_figures.txt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
