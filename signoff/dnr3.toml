# dnr3, the derivative's top level at 1.41 GHz, with three dnr_lane blocks
include = ["signoff/dnr3.limits.toml"]
name = "dnr3"
design = "design.json"

[files]
synth = "build/dnr3/synth/dnr3.v"
def = "build/dnr3/layout/8_final.def"
gds = "build/dnr3/layout/dnr3.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr3_shift.sdc"]

# The scan ports carry nothing in the functional mode, but once the chains are stitched they
# reach flops there. They are held to the stream budgets of core_clk, which the scan chains are on.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

# The lane, hardened at its own level and placed three times. Its views come from its own
# layout, each corner's model from a session of its own.
[[macro]]
name = "dnr_lane"
lef = "build/dnr_lane/layout/views/dnr_lane.lef"
gds = "build/dnr_lane/layout/dnr_lane.gds"
lib = { slow = "build/dnr_lane/layout/views/dnr_lane_slow.lib", typical = "build/dnr_lane/layout/views/dnr_lane_typical.lib", fast = "build/dnr_lane/layout/views/dnr_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. In the RTL scan_out is tied low and scan_in drives nothing."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY, including those to unmapped addresses."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32 bits wide at word addresses, so the byte offset is not decoded."

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
         "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
         "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "No writable register has bits above 15, so the upper half word and its strobes are not stored."

[[coverage.exclude]]
module = "dnr_product_sum"
text = ["return coefficient(i) < 0 ? -coefficient(i) : coefficient(i);"]
reason = "The function runs on parameters only, and the one call left at run time, for the bias, passes negative coefficients alone."

[[coverage.exclude]]
module = "dnr_window_fetch"
text = ["if (offset_sum >= 4'd12) begin"]
reason = "At three lanes a batch steps six columns, exactly one word, so every batch starts at a word offset of 0 and the sum stays at 6. Only four lanes reach 12."
