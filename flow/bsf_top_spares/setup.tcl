source flow/bsf_top/setup.tcl

# release 1.1's routed top, which the spares go into, with release 1.2's lane
set start_dir build/bsf_top_eco
set lane_views build/bsf_lane_spares/views
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_128x64.lef $lane_views/bsf_lane.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib $lane_views/bsf_lane_CORNER.lib]
set macro_gds [list build/bsf_lane_spares/final.gds]
set spare_mix flow/bsf_top_spares/mix.txt
