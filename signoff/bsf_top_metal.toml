include = "signoff/bsf_top.limits.toml"
name = "bsf_top_metal"
design = "designs/bsf_top_metal.json"
patience = 4

[vars]
lane = "build/bsf_lane_spares"
top = "build/bsf_top_metal"
release = "build/bsf_top_spares"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsf_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsf_top_shift.sdc"]

# release 1.2's routed top: every cell, fill included, in its place with its master, and the supply-only layers kept
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# macros
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "bsf_lane"
lef = "$lane/views/bsf_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/bsf_lane_SS.lib", typical = "$lane/views/bsf_lane_TT.lib", fast = "$lane/views/bsf_lane_FF.lib" }
# release 1.2's lane is signed off under a name of its own
report = "build/signoff/bsf_lane_spares_full/report.json"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI addresses are word aligned, so their two low bits are ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_clk_n", "rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "resets from outside, asserted and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_tx*_n"]
to = ["u_lane*.rst_tx_n"]
modes = ["func"]
reason = "each link reset enters its hardened lane raw, and the lane synchronizes it into clk_tx at its own level"

[[crossing]]
scheme = "reset"
from = ["rst_tx*_n"]
modes = ["func"]
reason = "link resets from the PHYs, synchronized into clk_core here"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "chain inputs, unused while scan_en is 0 and not timed in the functional mode"

# mutants
[[mutants.keep]]
module = "bsf_clock_mux"
reason = "a clock mux, kept as written: the mutant simulation's own mux tree in its place made the unmutated design fail the workload run"

[[mutants.keep]]
module = "bsf_clock_gate"
reason = "a clock gate, kept as written for the same reason"

[power]
# feed points written by scripts/bump_sources.py from the die size and the M9 straps
mode = "func"
sources.VDD = [
  ["M9", 20.000, 19.000],
  ["M9", 20.000, 25.000],
  ["M9", 20.000, 31.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 31.000],
  ["M9", 30.000, 19.000],
  ["M9", 30.000, 25.000],
  ["M9", 30.000, 31.000],
  ["M9", 20.000, 69.000],
  ["M9", 20.000, 75.000],
  ["M9", 20.000, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 81.000],
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 81.000],
  ["M9", 20.000, 119.000],
  ["M9", 20.000, 125.000],
  ["M9", 20.000, 131.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 131.000],
  ["M9", 30.000, 119.000],
  ["M9", 30.000, 125.000],
  ["M9", 30.000, 131.000],
  ["M9", 20.000, 169.000],
  ["M9", 20.000, 175.000],
  ["M9", 20.000, 181.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 181.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 175.000],
  ["M9", 30.000, 181.000],
  ["M9", 20.000, 219.000],
  ["M9", 20.000, 225.000],
  ["M9", 20.000, 231.000],
  ["M9", 25.000, 219.000],
  ["M9", 25.000, 225.000],
  ["M9", 25.000, 231.000],
  ["M9", 30.000, 219.000],
  ["M9", 30.000, 225.000],
  ["M9", 30.000, 231.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 31.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 31.000],
  ["M9", 80.000, 19.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 31.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 81.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 81.000],
  ["M9", 80.000, 69.000],
  ["M9", 80.000, 75.000],
  ["M9", 80.000, 81.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 131.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 131.000],
  ["M9", 80.000, 119.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 131.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000],
  ["M9", 75.000, 169.000],
  ["M9", 75.000, 175.000],
  ["M9", 75.000, 181.000],
  ["M9", 80.000, 169.000],
  ["M9", 80.000, 175.000],
  ["M9", 80.000, 181.000],
  ["M9", 70.000, 219.000],
  ["M9", 70.000, 225.000],
  ["M9", 70.000, 231.000],
  ["M9", 75.000, 219.000],
  ["M9", 75.000, 225.000],
  ["M9", 75.000, 231.000],
  ["M9", 80.000, 219.000],
  ["M9", 80.000, 225.000],
  ["M9", 80.000, 231.000],
  ["M9", 120.000, 19.000],
  ["M9", 120.000, 25.000],
  ["M9", 120.000, 31.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 31.000],
  ["M9", 130.000, 19.000],
  ["M9", 130.000, 25.000],
  ["M9", 130.000, 31.000],
  ["M9", 120.000, 69.000],
  ["M9", 120.000, 75.000],
  ["M9", 120.000, 81.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 81.000],
  ["M9", 130.000, 69.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 81.000],
  ["M9", 120.000, 119.000],
  ["M9", 120.000, 125.000],
  ["M9", 120.000, 131.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 131.000],
  ["M9", 130.000, 119.000],
  ["M9", 130.000, 125.000],
  ["M9", 130.000, 131.000],
  ["M9", 120.000, 169.000],
  ["M9", 120.000, 175.000],
  ["M9", 120.000, 181.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 181.000],
  ["M9", 130.000, 169.000],
  ["M9", 130.000, 175.000],
  ["M9", 130.000, 181.000],
  ["M9", 120.000, 219.000],
  ["M9", 120.000, 225.000],
  ["M9", 120.000, 231.000],
  ["M9", 125.000, 219.000],
  ["M9", 125.000, 225.000],
  ["M9", 125.000, 231.000],
  ["M9", 130.000, 219.000],
  ["M9", 130.000, 225.000],
  ["M9", 130.000, 231.000],
  ["M9", 170.000, 19.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 31.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 31.000],
  ["M9", 180.000, 19.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 31.000],
  ["M9", 170.000, 69.000],
  ["M9", 170.000, 75.000],
  ["M9", 170.000, 81.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 81.000],
  ["M9", 180.000, 69.000],
  ["M9", 180.000, 75.000],
  ["M9", 180.000, 81.000],
  ["M9", 170.000, 119.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 131.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 131.000],
  ["M9", 180.000, 119.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 131.000],
  ["M9", 170.000, 169.000],
  ["M9", 170.000, 175.000],
  ["M9", 170.000, 181.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 175.000],
  ["M9", 175.000, 181.000],
  ["M9", 180.000, 169.000],
  ["M9", 180.000, 175.000],
  ["M9", 180.000, 181.000],
  ["M9", 170.000, 219.000],
  ["M9", 170.000, 225.000],
  ["M9", 170.000, 231.000],
  ["M9", 175.000, 219.000],
  ["M9", 175.000, 225.000],
  ["M9", 175.000, 231.000],
  ["M9", 180.000, 219.000],
  ["M9", 180.000, 225.000],
  ["M9", 180.000, 231.000],
  ["M9", 220.000, 19.000],
  ["M9", 220.000, 25.000],
  ["M9", 220.000, 31.000],
  ["M9", 225.000, 19.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 31.000],
  ["M9", 230.000, 19.000],
  ["M9", 230.000, 25.000],
  ["M9", 230.000, 31.000],
  ["M9", 220.000, 69.000],
  ["M9", 220.000, 75.000],
  ["M9", 220.000, 81.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 81.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 81.000],
  ["M9", 220.000, 119.000],
  ["M9", 220.000, 125.000],
  ["M9", 220.000, 131.000],
  ["M9", 225.000, 119.000],
  ["M9", 225.000, 125.000],
  ["M9", 225.000, 131.000],
  ["M9", 230.000, 119.000],
  ["M9", 230.000, 125.000],
  ["M9", 230.000, 131.000],
  ["M9", 220.000, 169.000],
  ["M9", 220.000, 175.000],
  ["M9", 220.000, 181.000],
  ["M9", 225.000, 169.000],
  ["M9", 225.000, 175.000],
  ["M9", 225.000, 181.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 181.000],
  ["M9", 220.000, 219.000],
  ["M9", 220.000, 225.000],
  ["M9", 220.000, 231.000],
  ["M9", 225.000, 219.000],
  ["M9", 225.000, 225.000],
  ["M9", 225.000, 231.000],
  ["M9", 230.000, 219.000],
  ["M9", 230.000, 225.000],
  ["M9", 230.000, 231.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 31.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 31.000],
  ["M9", 280.000, 19.000],
  ["M9", 280.000, 25.000],
  ["M9", 280.000, 31.000],
  ["M9", 270.000, 69.000],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 81.000],
  ["M9", 275.000, 69.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 81.000],
  ["M9", 280.000, 69.000],
  ["M9", 280.000, 75.000],
  ["M9", 280.000, 81.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 131.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 125.000],
  ["M9", 275.000, 131.000],
  ["M9", 280.000, 119.000],
  ["M9", 280.000, 125.000],
  ["M9", 280.000, 131.000],
  ["M9", 270.000, 169.000],
  ["M9", 270.000, 175.000],
  ["M9", 270.000, 181.000],
  ["M9", 275.000, 169.000],
  ["M9", 275.000, 175.000],
  ["M9", 275.000, 181.000],
  ["M9", 280.000, 169.000],
  ["M9", 280.000, 175.000],
  ["M9", 280.000, 181.000],
  ["M9", 270.000, 219.000],
  ["M9", 270.000, 225.000],
  ["M9", 270.000, 231.000],
  ["M9", 275.000, 219.000],
  ["M9", 275.000, 225.000],
  ["M9", 275.000, 231.000],
  ["M9", 280.000, 219.000],
  ["M9", 280.000, 225.000],
  ["M9", 280.000, 231.000],
  ["M9", 320.000, 19.000],
  ["M9", 320.000, 25.000],
  ["M9", 320.000, 31.000],
  ["M9", 325.000, 19.000],
  ["M9", 325.000, 25.000],
  ["M9", 325.000, 31.000],
  ["M9", 330.000, 19.000],
  ["M9", 330.000, 25.000],
  ["M9", 330.000, 31.000],
  ["M9", 320.000, 69.000],
  ["M9", 320.000, 75.000],
  ["M9", 320.000, 81.000],
  ["M9", 325.000, 69.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 81.000],
  ["M9", 330.000, 69.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 81.000],
  ["M9", 320.000, 119.000],
  ["M9", 320.000, 125.000],
  ["M9", 320.000, 131.000],
  ["M9", 325.000, 119.000],
  ["M9", 325.000, 125.000],
  ["M9", 325.000, 131.000],
  ["M9", 330.000, 119.000],
  ["M9", 330.000, 125.000],
  ["M9", 330.000, 131.000],
  ["M9", 320.000, 169.000],
  ["M9", 320.000, 175.000],
  ["M9", 320.000, 181.000],
  ["M9", 325.000, 169.000],
  ["M9", 325.000, 175.000],
  ["M9", 325.000, 181.000],
  ["M9", 330.000, 169.000],
  ["M9", 330.000, 175.000],
  ["M9", 330.000, 181.000],
  ["M9", 320.000, 219.000],
  ["M9", 320.000, 225.000],
  ["M9", 320.000, 231.000],
  ["M9", 325.000, 219.000],
  ["M9", 325.000, 225.000],
  ["M9", 325.000, 231.000],
  ["M9", 330.000, 219.000],
  ["M9", 330.000, 225.000],
  ["M9", 330.000, 231.000],
  ["M9", 370.000, 19.000],
  ["M9", 370.000, 25.000],
  ["M9", 370.000, 31.000],
  ["M9", 375.000, 19.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 31.000],
  ["M9", 380.000, 19.000],
  ["M9", 380.000, 25.000],
  ["M9", 380.000, 31.000],
  ["M9", 370.000, 69.000],
  ["M9", 370.000, 75.000],
  ["M9", 370.000, 81.000],
  ["M9", 375.000, 69.000],
  ["M9", 375.000, 75.000],
  ["M9", 375.000, 81.000],
  ["M9", 380.000, 69.000],
  ["M9", 380.000, 75.000],
  ["M9", 380.000, 81.000],
  ["M9", 370.000, 119.000],
  ["M9", 370.000, 125.000],
  ["M9", 370.000, 131.000],
  ["M9", 375.000, 119.000],
  ["M9", 375.000, 125.000],
  ["M9", 375.000, 131.000],
  ["M9", 380.000, 119.000],
  ["M9", 380.000, 125.000],
  ["M9", 380.000, 131.000],
  ["M9", 370.000, 169.000],
  ["M9", 370.000, 175.000],
  ["M9", 370.000, 181.000],
  ["M9", 375.000, 169.000],
  ["M9", 375.000, 175.000],
  ["M9", 375.000, 181.000],
  ["M9", 380.000, 169.000],
  ["M9", 380.000, 175.000],
  ["M9", 380.000, 181.000],
  ["M9", 370.000, 219.000],
  ["M9", 370.000, 225.000],
  ["M9", 370.000, 231.000],
  ["M9", 375.000, 219.000],
  ["M9", 375.000, 225.000],
  ["M9", 375.000, 231.000],
  ["M9", 380.000, 219.000],
  ["M9", 380.000, 225.000],
  ["M9", 380.000, 231.000],
]
sources.VSS = [
  ["M9", 45.000, 44.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 56.000],
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 56.000],
  ["M9", 55.000, 44.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 56.000],
  ["M9", 45.000, 94.000],
  ["M9", 45.000, 100.000],
  ["M9", 45.000, 106.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 106.000],
  ["M9", 55.000, 94.000],
  ["M9", 55.000, 100.000],
  ["M9", 55.000, 106.000],
  ["M9", 45.000, 144.000],
  ["M9", 45.000, 150.000],
  ["M9", 45.000, 156.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 156.000],
  ["M9", 55.000, 144.000],
  ["M9", 55.000, 150.000],
  ["M9", 55.000, 156.000],
  ["M9", 45.000, 194.000],
  ["M9", 45.000, 200.000],
  ["M9", 45.000, 206.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 200.000],
  ["M9", 50.000, 206.000],
  ["M9", 55.000, 194.000],
  ["M9", 55.000, 200.000],
  ["M9", 55.000, 206.000],
  ["M9", 95.000, 44.000],
  ["M9", 95.000, 50.000],
  ["M9", 95.000, 56.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 56.000],
  ["M9", 105.000, 44.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 56.000],
  ["M9", 95.000, 94.000],
  ["M9", 95.000, 100.000],
  ["M9", 95.000, 106.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 106.000],
  ["M9", 105.000, 94.000],
  ["M9", 105.000, 100.000],
  ["M9", 105.000, 106.000],
  ["M9", 95.000, 144.000],
  ["M9", 95.000, 150.000],
  ["M9", 95.000, 156.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 156.000],
  ["M9", 105.000, 144.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 156.000],
  ["M9", 95.000, 194.000],
  ["M9", 95.000, 200.000],
  ["M9", 95.000, 206.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 206.000],
  ["M9", 105.000, 194.000],
  ["M9", 105.000, 200.000],
  ["M9", 105.000, 206.000],
  ["M9", 145.000, 44.000],
  ["M9", 145.000, 50.000],
  ["M9", 145.000, 56.000],
  ["M9", 150.000, 44.000],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 56.000],
  ["M9", 155.000, 44.000],
  ["M9", 155.000, 50.000],
  ["M9", 155.000, 56.000],
  ["M9", 145.000, 94.000],
  ["M9", 145.000, 100.000],
  ["M9", 145.000, 106.000],
  ["M9", 150.000, 94.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 106.000],
  ["M9", 155.000, 94.000],
  ["M9", 155.000, 100.000],
  ["M9", 155.000, 106.000],
  ["M9", 145.000, 144.000],
  ["M9", 145.000, 150.000],
  ["M9", 145.000, 156.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 156.000],
  ["M9", 155.000, 144.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 156.000],
  ["M9", 145.000, 194.000],
  ["M9", 145.000, 200.000],
  ["M9", 145.000, 206.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 200.000],
  ["M9", 150.000, 206.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 200.000],
  ["M9", 155.000, 206.000],
  ["M9", 195.000, 44.000],
  ["M9", 195.000, 50.000],
  ["M9", 195.000, 56.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 50.000],
  ["M9", 200.000, 56.000],
  ["M9", 205.000, 44.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 56.000],
  ["M9", 195.000, 94.000],
  ["M9", 195.000, 100.000],
  ["M9", 195.000, 106.000],
  ["M9", 200.000, 94.000],
  ["M9", 200.000, 100.000],
  ["M9", 200.000, 106.000],
  ["M9", 205.000, 94.000],
  ["M9", 205.000, 100.000],
  ["M9", 205.000, 106.000],
  ["M9", 195.000, 144.000],
  ["M9", 195.000, 150.000],
  ["M9", 195.000, 156.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 150.000],
  ["M9", 200.000, 156.000],
  ["M9", 205.000, 144.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 156.000],
  ["M9", 195.000, 194.000],
  ["M9", 195.000, 200.000],
  ["M9", 195.000, 206.000],
  ["M9", 200.000, 194.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 206.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 200.000],
  ["M9", 205.000, 206.000],
  ["M9", 245.000, 44.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 56.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 56.000],
  ["M9", 255.000, 44.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 56.000],
  ["M9", 245.000, 94.000],
  ["M9", 245.000, 100.000],
  ["M9", 245.000, 106.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 255.000, 94.000],
  ["M9", 255.000, 100.000],
  ["M9", 255.000, 106.000],
  ["M9", 245.000, 144.000],
  ["M9", 245.000, 150.000],
  ["M9", 245.000, 156.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 255.000, 144.000],
  ["M9", 255.000, 150.000],
  ["M9", 255.000, 156.000],
  ["M9", 245.000, 194.000],
  ["M9", 245.000, 200.000],
  ["M9", 245.000, 206.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 255.000, 194.000],
  ["M9", 255.000, 200.000],
  ["M9", 255.000, 206.000],
  ["M9", 295.000, 44.000],
  ["M9", 295.000, 50.000],
  ["M9", 295.000, 56.000],
  ["M9", 300.000, 44.000],
  ["M9", 300.000, 50.000],
  ["M9", 300.000, 56.000],
  ["M9", 305.000, 44.000],
  ["M9", 305.000, 50.000],
  ["M9", 305.000, 56.000],
  ["M9", 295.000, 94.000],
  ["M9", 295.000, 100.000],
  ["M9", 295.000, 106.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 106.000],
  ["M9", 305.000, 94.000],
  ["M9", 305.000, 100.000],
  ["M9", 305.000, 106.000],
  ["M9", 295.000, 144.000],
  ["M9", 295.000, 150.000],
  ["M9", 295.000, 156.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 150.000],
  ["M9", 300.000, 156.000],
  ["M9", 305.000, 144.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 156.000],
  ["M9", 295.000, 194.000],
  ["M9", 295.000, 200.000],
  ["M9", 295.000, 206.000],
  ["M9", 300.000, 194.000],
  ["M9", 300.000, 200.000],
  ["M9", 300.000, 206.000],
  ["M9", 305.000, 194.000],
  ["M9", 305.000, 200.000],
  ["M9", 305.000, 206.000],
  ["M9", 345.000, 44.000],
  ["M9", 345.000, 50.000],
  ["M9", 345.000, 56.000],
  ["M9", 350.000, 44.000],
  ["M9", 350.000, 50.000],
  ["M9", 350.000, 56.000],
  ["M9", 355.000, 44.000],
  ["M9", 355.000, 50.000],
  ["M9", 355.000, 56.000],
  ["M9", 345.000, 94.000],
  ["M9", 345.000, 100.000],
  ["M9", 345.000, 106.000],
  ["M9", 350.000, 94.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 106.000],
  ["M9", 355.000, 94.000],
  ["M9", 355.000, 100.000],
  ["M9", 355.000, 106.000],
  ["M9", 345.000, 144.000],
  ["M9", 345.000, 150.000],
  ["M9", 345.000, 156.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 156.000],
  ["M9", 355.000, 144.000],
  ["M9", 355.000, 150.000],
  ["M9", 355.000, 156.000],
  ["M9", 345.000, 194.000],
  ["M9", 345.000, 200.000],
  ["M9", 345.000, 206.000],
  ["M9", 350.000, 194.000],
  ["M9", 350.000, 200.000],
  ["M9", 350.000, 206.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 200.000],
  ["M9", 355.000, 206.000],
  ["M9", 395.000, 44.000],
  ["M9", 395.000, 50.000],
  ["M9", 395.000, 56.000],
  ["M9", 400.000, 44.000],
  ["M9", 400.000, 50.000],
  ["M9", 400.000, 56.000],
  ["M9", 405.000, 44.000],
  ["M9", 405.000, 50.000],
  ["M9", 405.000, 56.000],
  ["M9", 395.000, 94.000],
  ["M9", 395.000, 100.000],
  ["M9", 395.000, 106.000],
  ["M9", 400.000, 94.000],
  ["M9", 400.000, 100.000],
  ["M9", 400.000, 106.000],
  ["M9", 405.000, 94.000],
  ["M9", 405.000, 100.000],
  ["M9", 405.000, 106.000],
  ["M9", 395.000, 144.000],
  ["M9", 395.000, 150.000],
  ["M9", 395.000, 156.000],
  ["M9", 400.000, 144.000],
  ["M9", 400.000, 150.000],
  ["M9", 400.000, 156.000],
  ["M9", 405.000, 144.000],
  ["M9", 405.000, 150.000],
  ["M9", 405.000, 156.000],
  ["M9", 395.000, 194.000],
  ["M9", 395.000, 200.000],
  ["M9", 395.000, 206.000],
  ["M9", 400.000, 194.000],
  ["M9", 400.000, 200.000],
  ["M9", 400.000, 206.000],
  ["M9", 405.000, 194.000],
  ["M9", 405.000, 200.000],
  ["M9", 405.000, 206.000],
]
