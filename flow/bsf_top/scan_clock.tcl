set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_scan distribution
# The functional constraints hold clk_scan at 0, so no tree is built for it and
# its port drives the ten root muxes over one long wire. It is buffered here,
# under the shift mode's constraints, where it is a clock.
repair_clock_nets
detailed_placement
global_connect

write_db $::env(FLOW_OUT)
