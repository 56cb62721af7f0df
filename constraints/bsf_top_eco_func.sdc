# Functional constraints of release 1.1's top, the ECO's layout: release 1.0's (bsf_top_func.sdc) but for the
# chain outputs, whose gates leave them without a path in this mode.
# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg, made by the divide-by-2 flop in the clock and reset unit and defined on the buffer after it, because a
# clock defined on the flop's own output stops the tree builder
set cfg_root [get_pins -of_objects [get_cells -hierarchical *u_cfg_root_buf] -filter "direction == output"]
if {[llength $cfg_root] != 1} {
  error "clk_cfg: expected one output pin on u_cfg_root_buf, found [llength $cfg_root]"
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_root
set_clock_uncertainty -setup 56.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clk_cfg_out, clk_cfg forwarded to the AXI master
create_generated_clock -name clk_cfg_out -source $cfg_root -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 56.5 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg_out]

# clk_tx0 to clk_tx7
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name clk_tx$lane -period 1600 [get_ports clk_tx$lane]
  set_clock_uncertainty -setup 48 [get_clocks clk_tx$lane]
  set_clock_uncertainty -hold 10 [get_clocks clk_tx$lane]
}

# functional mode: the clock muxes pass the functional clocks, gates obey their enables, and the reset
# synchronizers drive their domains
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]
# the test controller holds clk_scan low outside the shift mode
set_case_analysis 0 [get_ports clk_scan]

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
# the SRAM views are typical only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ingress, against the mean clk_core arrival
set ingress_inputs [get_ports {in_valid in_data* in_last in_pass* in_sos}]
set_input_delay {*}$core_outside -max 470 $ingress_inputs
set_input_delay {*}$core_outside -min 470 $ingress_inputs
set_output_delay {*}$core_outside -max 425 [get_ports in_ready]
set_output_delay {*}$core_outside -min 425 [get_ports in_ready]

# axi4-lite, against clk_cfg_out at its pin
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk_cfg_out -max 750 $axi_inputs
set_input_delay -clock clk_cfg_out -min 750 $axi_inputs
set_output_delay -clock clk_cfg_out -max 750 $axi_outputs
set_output_delay -clock clk_cfg_out -min 750 $axi_outputs

# transmit links, against each clk_tx at its pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_output_delay -clock clk_tx$lane -max 720 [get_ports "tx${lane}_valid tx${lane}_data*"]
  set_output_delay -clock clk_tx$lane -min 720 [get_ports "tx${lane}_valid tx${lane}_data*"]
  set_input_delay -clock clk_tx$lane -max 640 [get_ports tx${lane}_credit]
  set_input_delay -clock clk_tx$lane -min 640 [get_ports tx${lane}_credit]
}

# scan ports outside the shift mode
set_input_delay {*}$core_outside -max 376.4 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 376.4 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# scan_en leaves every scan input unused and nothing reads the chain outputs outside the shift mode, where the
# paths across the die to these ports are timed, so they are not timed here
set_false_path -from [get_ports scan_in*]
# The chain outputs need no exception here: each goes through an AND with scan_en, which is 0 in this mode, so
# no path reaches them.

# clock, core and configuration resets are asynchronous and enter only through their synchronizers, so they are
# bounded to one clk_core period instead of timed
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_clk_n rst_core_n rst_cfg_n}]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports {rst_clk_n rst_core_n rst_cfg_n}]

# link resets enter clk_core through the top's synchronizers and clk_tx through the lane's, so they take the shorter
# period of the two
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_tx*_n]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports rst_tx*_n]
