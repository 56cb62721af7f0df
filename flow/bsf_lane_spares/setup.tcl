source flow/bsf_lane/setup.tcl

# release 1.0's routed lane, which the spares go into
set start_dir build/bsf_lane
set spare_mix flow/bsf_lane_spares/mix.txt
