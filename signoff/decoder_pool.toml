include = "signoff/decoder_pool.limits.toml"
design = "designs/decoder_pool.json"
patience = 3

[files]
synth = "build/flow/decoder_pool/synth/netlist.v"
def = "build/flow/decoder_pool/6_final.def"
gds = "build/flow/decoder_pool/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "decoder_lane"
lef = "build/flow/decoder_lane/views/decoder_lane.lef"
gds = "build/flow/decoder_lane/6_final.gds"
lib = { slow = "build/flow/decoder_lane/views/decoder_lane_slow.lib", typical = "build/flow/decoder_lane/views/decoder_lane_typical.lib", fast = "build/flow/decoder_lane/views/decoder_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/decoder_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_pool_shift.sdc"]

# Port budgets in the modes that the specification's table leaves open:
# scan ports in functional mode and the functional ports during shift keep the
# shares they have in their own mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.5, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin*"
modes = ["shift"]
input_ns = [0.2, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.2, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_address*", "reg_write_data*", "reg_ack", "reg_read_data*"]
modes = ["shift"]
input_pct = [0.5, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls: driver only, since they carry no budget
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass the reset pins straight through, so shift data never resets a domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and the chains stitched by the layout flow after the first global placement"
