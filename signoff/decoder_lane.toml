include = "signoff/decoder_lane.limits.toml"
design = "designs/decoder_lane.json"

[files]
synth = "build/flow/decoder_lane/synth/netlist.v"
def = "build/flow/decoder_lane/6_final.def"
gds = "build/flow/decoder_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/decoder_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_lane_shift.sdc"]

# Partition budgets: one set for all four placements, the outside's share
# of each port path as the lane's constraints derive it (rst_n 2.86 ns, the
# hub and bin ports 3.2 ns, the scan ends 3.571 ns in functional mode)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 2.86]
output_ns = [0.0, 2.86]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["bin_*", "wr_*", "blk_*", "rd_*", "done_*", "pkt_*"]
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.036, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_4"
load_ff = 10

# In shift the hub and bin ports give the outside 40% of the period. The
# scan ports below leave it 60%: the top's own scan ports take half the
# period, and its buffers to the lane pins the rest.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.5, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the layout flow after the first global placement"

[[allow]]
what = "constant_output"
names = ["wr_data[60]", "wr_data[61]", "wr_data[62]", "wr_data[63]"]
reason = "a bank word is 64 bits and a symbol's soft bits fill 60 of them (12 LLRs of 5 bits at SF12); the top four bits are written as zero"

# The kit's extra rules run in every whole run of the lane, although it holds
# over 10,000 cells, so that its GDS is checked against the whole deck.
[decks]
extra_rules = true

# The 160 MHz grade: the part is signed off at 6.25 ns, which also meets
# the 140 MHz limits, whose period is the longest allowed.
[[goal]]
figure = "period_ns"
max = 6.25
