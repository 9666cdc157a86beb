# Macros, modes, port timing, crossings and scan of the top, shared by its
# release and ECO configurations

# The layout is made with the kit's own technology and cell LEFs. The
# flow platform's copy names the TopVia1 and TopVia2 generate rules of the
# top's grid otherwise (viagen56, viagen67), so its DEF does not read there.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "decoder_lane"
lef = "build/flow/decoder_lane/views/decoder_lane.lef"
gds = "build/flow/decoder_lane/6_final.gds"
lib = { slow = "build/flow/decoder_lane/views/decoder_lane_slow.lib", typical = "build/flow/decoder_lane/views/decoder_lane_typical.lib", fast = "build/flow/decoder_lane/views/decoder_lane_fast.lib" }
# The lane's own whole sign-off, which holds drc and lvs on this GDS
report = "build/signoff/decoder_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/decoder_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_pool_shift.sdc"]

# Port budgets in the modes that the specification's table leaves open.
# The functional ports during shift keep the shares they have in their own
# mode. In functional mode the scan ports carry no data and are timed at a
# fifth of the period with the 0.2 ns minimum of the other inputs; the rest
# of the lanes' scan budget is the room for the buffers between these ports
# and the lane pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.2, 1.25]
output_ns = [0.0, 1.25]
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
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_file.ack_level"]
reason = "the four-phase request and its acknowledge are levels, each taken into the other domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_result"]
to = ["u_register_port.reg_read_data"]
reason = "the read result is stable from before the acknowledge rises until the next request, and is sampled as the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_write", "u_register_port.command_address", "u_register_port.command_data"]
to = ["u_register_file.command_write", "u_register_file.command_address", "u_register_file.command_data"]
reason = "the command is frozen with the request and held until the acknowledge, and the register file stops loading it once the synchronized request has been seen"

[[crossing]]
scheme = "static"
from = ["u_lane*.wr_data[60]", "u_lane*.wr_data[61]", "u_lane*.wr_data[62]", "u_lane*.wr_data[63]"]
to = ["g_lane[*].u_ingress.write_data"]
reason = "the lane drives the top four bits of its write data low, so its timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and the chains stitched by the layout flow after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_write_data[8]", "reg_write_data[9]", "reg_write_data[10]", "reg_write_data[11]", "reg_write_data[12]",
         "reg_write_data[13]", "reg_write_data[14]", "reg_write_data[15]", "reg_write_data[16]", "reg_write_data[17]",
         "reg_write_data[18]", "reg_write_data[19]", "reg_write_data[20]", "reg_write_data[21]", "reg_write_data[22]",
         "reg_write_data[23]", "reg_write_data[24]", "reg_write_data[25]", "reg_write_data[26]", "reg_write_data[27]",
         "reg_write_data[28]", "reg_write_data[29]", "reg_write_data[30]", "reg_write_data[31]"]
reason = "register writes carry an 8-bit command, so the register port reads only the low byte of its 32-bit write data"
