set design bsf_top
set vts {RVT LVT}

# hardened lane and SRAMs, the lane's timing view named by corner
set lane_views build/bsf_lane/views
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_128x64.lef $lane_views/bsf_lane.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib $lane_views/bsf_lane_CORNER.lib]

# floorplan
set core_margin 1.08
set macro_halo 0.54
set min_layer M2
set max_layer M7
set clock_min_layer M4
set clock_wire_layer M5
set pin_layer M5
set west_pin_layer M4

# scan, the top's own chains on scan_in and scan_out bits 64 to 71
set scan_chains 8
set scan_first_port 64
set scan_async_inputs {rst_clk_n rst_core_n rst_cfg_n rst_tx0_n rst_tx1_n rst_tx2_n rst_tx3_n rst_tx4_n rst_tx5_n rst_tx6_n rst_tx7_n}
set scan_enable_group 24

# placement, with a buffer behind every input, placed by hand where case analysis holds the port
set place_density 0.60
set case_inputs {scan_mode}
set keep_port_buffers 1

# clock trees and hold, in ps
set hold_margin 15
# On global routes the margin that covered the placement's estimates took 3,943
# more hold cells, nearly all on scan inputs whose slack lay between 0 and 15 ps;
# routed slack stays within a few ps of the global routes' estimate.
set route_hold_margin 8
# the ECO on the routed wires: ends within this of setup are looked at, and hold
# keeps this much at every corner in both modes
set eco_setup_margin 5
set eco_hold_margin 5

# routing
set route_adjustment 0.25

# GDS merge: the lane's own layout, the SRAMs stay abstract
set macro_gds [list build/bsf_lane/final.gds]
