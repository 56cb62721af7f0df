source flow/bsf_top_spares/setup.tcl

# release 1.2's routed top, which the metal-only change starts from
set start_dir build/bsf_top_spares

# layers that the change may draw on
set metal_min_layer M1
set metal_max_layer M5

# the clock leaf of the register block that takes the new register
set metal_leaf clknet_leaf_26__09066_
