include = "signoff/bsf_lane.limits.toml"
design = "designs/bsf_lane.json"

[files]
synth = "build/bsf_lane/synth.v"
def = "build/bsf_lane/final.def"
gds = "build/bsf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsf_lane_shift.sdc"]

# port budgets
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "rst_*core_n"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "tx_credit"
modes = ["func"]
input_ns = [0.590, 0.700]
against = "pin"

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.840, 0.840]
against = "pin"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_tx"

[[allow]]
what = "unread_input"
names = [
  "col_cal[13]", "col_cal[14]", "col_cal[15]",
  "col_cal[29]", "col_cal[30]", "col_cal[31]",
  "col_cal[45]", "col_cal[46]", "col_cal[47]",
  "col_cal[61]", "col_cal[62]", "col_cal[63]",
  "col_cal[77]", "col_cal[78]", "col_cal[79]",
  "col_cal[93]", "col_cal[94]", "col_cal[95]",
  "col_cal[109]", "col_cal[110]", "col_cal[111]",
  "col_cal[125]", "col_cal[126]", "col_cal[127]",
]
reason = "bits 15 to 13 of each calibration entry are stored and read back, and the data path does not use them"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
modes = ["func"]
reason = "link reset from the PHY, asserted and released through a two-stage synchronizer on clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_gray"]
reason = "Gray-coded write pointer into clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.rd_gray"]
reason = "Gray-coded read pointer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_in_reset"]
reason = "write-side reset request, which holds the read side in reset until the write side has cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.u_reset_sync.stage2"]
reason = "the read side's reset, acknowledged into clk_core, after which the write side clears its pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.storage*"]
reason = "FIFO words, read on clk_tx only behind the synchronized write pointer"
