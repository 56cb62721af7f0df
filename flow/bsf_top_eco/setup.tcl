source flow/bsf_top/setup.tcl

# the released layout that the ECO starts from
set release_dir build/bsf_top

# clones of a new clock gate, each standing in for a leaf buffer of about 22
# registers, and the buffers that spread its enable
set clone_master ICGx5_ASAP7_75t_L
set spread_master BUFx12f_ASAP7_75t_L
set spread_group 13
set hub_master BUFx16f_ASAP7_75t_L
set port_buffer_master BUFx6f_ASAP7_75t_L
