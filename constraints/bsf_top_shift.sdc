# clk_scan, which the clock muxes send to every root in the shift mode
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# shift mode: clock muxes pass clk_scan, clock gates are held open and the reset synchronizers held inactive
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# While SE is 1 a scan flop's next state is SI, but the kit's Liberty keeps an unconditional
# hold check on D beside the ones for SE low, and the timer applies it whatever SE holds. D
# captures nothing in this mode, so its hold is not timed (proof: scripts/checks/shift_capture.tcl).
set scan_flop_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == D"]
# a netlist from before the scan swap has none
if {[llength $scan_flop_data]} {
  set_false_path -hold -to $scan_flop_data
  # An input that reaches nothing but D pins would be left without a hold check, so its
  # paths to them are bounded as an asynchronous input's are.
  set_max_delay -ignore_clock_latency 10000 -from [all_inputs -no_clocks] -to $scan_flop_data
  # The link resets also enter the lanes raw, whose views give them no hold check, so every
  # path from them is bounded.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_tx*_n]
}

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

# every port at 40% of the period
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# only clk_scan runs in the shift mode, so the functional clock ports are held low
set_case_analysis 0 [get_ports {clk_core clk_tx*}]

# The clock muxes pass clk_scan whatever their functional clock input does while scan_mode is 1, so
# the gating check that the timer infers on that input (the divider's output at the clk_cfg mux) is not made
set clock_muxes [get_cells -filter "ref_name =~ OA222*" [get_fanout -from [get_ports clk_scan] -only_cells]]
set_disable_timing -from C2 -to Y $clock_muxes
