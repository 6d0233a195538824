include = "signoff/dnr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dnr.v"
def = "build/layout/8_final.def"
gds = "build/layout/dnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]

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
reason = "At two lanes a batch steps four columns from a word offset of 0, 2 or 4, so the sum stays below 12, which only four lanes reach."

# The SoC feeds the block from its bumps, so the M9 pins are fed at points and not along their
# whole length. The points are those that scripts/power_sources.py gives for the final DEF, and
# they are renewed whenever the outline or the M9 straps move.
[power]
sources.VDD = [
    ["M9", 18.360, 24.840], ["M9", 18.360, 74.520], ["M9", 18.360, 124.200], ["M9", 18.360, 173.880],
    ["M9", 61.560, 24.840], ["M9", 61.560, 74.520], ["M9", 61.560, 124.200], ["M9", 61.560, 173.880],
    ["M9", 104.760, 24.840], ["M9", 104.760, 74.520], ["M9", 104.760, 124.200], ["M9", 104.760, 173.880],
    ["M9", 147.960, 24.840], ["M9", 147.960, 74.520], ["M9", 147.960, 124.200], ["M9", 147.960, 173.880],
    ["M9", 191.160, 24.840], ["M9", 191.160, 74.520], ["M9", 191.160, 124.200], ["M9", 191.160, 173.880],
    ["M9", 234.360, 24.840], ["M9", 234.360, 74.520], ["M9", 234.360, 124.200], ["M9", 234.360, 173.880],
    ["M9", 277.560, 24.840], ["M9", 277.560, 74.520], ["M9", 277.560, 124.200], ["M9", 277.560, 173.880],
]
sources.VSS = [
    ["M9", 7.560, 24.840], ["M9", 7.560, 74.520], ["M9", 7.560, 124.200], ["M9", 7.560, 173.880],
    ["M9", 50.760, 24.840], ["M9", 50.760, 74.520], ["M9", 50.760, 124.200], ["M9", 50.760, 173.880],
    ["M9", 93.960, 24.840], ["M9", 93.960, 74.520], ["M9", 93.960, 124.200], ["M9", 93.960, 173.880],
    ["M9", 137.160, 24.840], ["M9", 137.160, 74.520], ["M9", 137.160, 124.200], ["M9", 137.160, 173.880],
    ["M9", 180.360, 24.840], ["M9", 180.360, 74.520], ["M9", 180.360, 124.200], ["M9", 180.360, 173.880],
    ["M9", 223.560, 24.840], ["M9", 223.560, 74.520], ["M9", 223.560, 124.200], ["M9", 223.560, 173.880],
    ["M9", 266.760, 24.840], ["M9", 266.760, 74.520], ["M9", 266.760, 124.200], ["M9", 266.760, 173.880],
]
