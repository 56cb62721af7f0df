# a port that the lane does not have
set_false_path -from [get_ports col_spare]

# a budget left to the sign-off's procedures, which the chip team does not have
set_input_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports col_valid]
source /opt/signoff/sdc.tcl
