set max_layer M6
set scan_chains 8
