# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_tx
create_clock -name clk_tx -period 1600 [get_ports clk_tx]
set_clock_uncertainty -setup 48 [get_clocks clk_tx]
set_clock_uncertainty -hold 10 [get_clocks clk_tx]

# functional mode: the synchronizer bypass and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# column interface, from the top's column registers on this lane's gated branch
set column_inputs [get_ports {col_valid col_pixels* col_cal* col_first col_last col_pass* col_sos}]
set_input_delay {*}$core_outside -max 400 $column_inputs
set_input_delay {*}$core_outside -min 0 $column_inputs

# configuration and synchronized resets, from the west strip on the free branch
set control_inputs [get_ports {cfg_* rst_core_n rst_link_core_n}]
set_input_delay {*}$core_outside -max 565 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs

# flow and status, to registers at the top
set core_outputs [get_ports {lane_ready lane_busy stat_carry_drop* stat_link_drop}]
set_output_delay {*}$core_outside -max 565 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan ports outside the shift mode
set_input_delay {*}$core_outside -max 376.4 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 376.4 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# transmit link, against clk_tx at the lane's pin
set_output_delay -clock clk_tx -max 840 [get_ports {tx_valid tx_data*}]
set_output_delay -clock clk_tx -min 840 [get_ports {tx_valid tx_data*}]
set_input_delay -clock clk_tx -max 700 [get_ports tx_credit]
set_input_delay -clock clk_tx -min 590 [get_ports tx_credit]

# the raw link reset is asynchronous to clk_tx and enters only through its synchronizer, so it is bounded to one
# clk_tx period instead of timed
set_max_delay -ignore_clock_latency 1600 -from [get_ports rst_tx_n]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports rst_tx_n]

# first stages of the synchronizers in each domain, and the fifo storage
set tx_first_stages [get_cells -filter "full_name =~ *stage1*" [all_registers -clock clk_tx -cells]]
set core_first_stages [get_cells -filter "full_name =~ *stage1*" [all_registers -clock clk_core -cells]]
set fifo_storage [get_cells -hierarchical *u_tx_fifo*storage*]
foreach group {tx_first_stages core_first_stages fifo_storage} {
  if {![llength [set $group]]} { error "$group: no register found" }
}

# gray write pointer and write-side reset request into clk_tx: the pointer moves one Gray step an edge while the read
# side runs, and the request falls an edge after the pointer is cleared, so one clk_core period keeps each change
# apart from the next and the read side never samples two changed bits
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to $tx_first_stages
# the synchronizer resolves what hold would check
set_false_path -hold -from [get_clocks clk_core] -to $tx_first_stages

# gray read pointer and the read side's reset acknowledge into clk_core: one clk_tx period, for the same reason
set_max_delay -ignore_clock_latency 1600 -from [get_clocks clk_tx] -to $core_first_stages
# the synchronizer resolves what hold would check
set_false_path -hold -from [get_clocks clk_tx] -to $core_first_stages

# fifo words are read on clk_tx at least two clk_tx edges after they are written, behind the synchronized write
# pointer, so one clk_tx period leaves a period to spare
set_max_delay -ignore_clock_latency 1600 -from $fifo_storage -to [get_clocks clk_tx]
# a word is stable for two clk_tx edges before it is read, so hold cannot fail
set_false_path -hold -from $fifo_storage -to [get_clocks clk_tx]

# scan paths through the lockup latches cross between clk_core and clk_tx, and scan_en leaves them unused in this
# mode, so they are bounded like the synchronizer inputs
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay -ignore_clock_latency 941 -through $lockup_outputs
  # no data is taken through a scan input in this mode, so hold cannot matter
  set_false_path -hold -through $lockup_outputs
}
