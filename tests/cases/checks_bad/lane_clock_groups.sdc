
# the two clocks declared asynchronous, which the flat design cannot take from one lane
set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_tx]
