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
reason = "Scan chains are stitched after placement. In the RTL scan_in[0] to scan_in[14] drive the lanes' scan_in pins, whose segments open those chains, scan_in[15] drives nothing and scan_out is tied low."

# The constraints leave setup from scan_in untimed at 1.41 GHz, so scan_in counts as asynchronous
# where it reaches the lanes' scan_in pins.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "scan_in is held by the tester or tied off in functional mode, and with scan_en low no register of either level takes it, which the equivalence of both levels with scan_en held low proves. In shift mode the chains run at 100 MHz and the path is timed there."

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

# Supply feed points
# The SoC feeds the top from flip-chip bumps on its M9 straps, as release 1.x assumed: a bump every
# 50 um in both directions for each rail, the rails on alternate rows of the same columns, and a
# 16 um pad that feeds every M9 strap of its rail beneath it along that length. On this die that is
# 6 columns by 4 rows, 24 bumps a rail. The top-level owner must confirm the plan, because the
# SoC's own drop adds to this one. scripts/power_sources.py writes the points from the final DEF.
[power]
sources.VDD = [
    ["M9", 9.500, 32.892], ["M9", 9.500, 34.892], ["M9", 9.500, 36.892], ["M9", 9.500, 38.892],
    ["M9", 9.500, 40.892], ["M9", 9.500, 42.892], ["M9", 9.500, 44.892], ["M9", 9.500, 46.892],
    ["M9", 15.500, 32.892], ["M9", 15.500, 34.892], ["M9", 15.500, 36.892], ["M9", 15.500, 38.892],
    ["M9", 15.500, 40.892], ["M9", 15.500, 42.892], ["M9", 15.500, 44.892], ["M9", 15.500, 46.892],
    ["M9", 21.500, 32.892], ["M9", 21.500, 34.892], ["M9", 21.500, 36.892], ["M9", 21.500, 38.892],
    ["M9", 21.500, 40.892], ["M9", 21.500, 42.892], ["M9", 21.500, 44.892], ["M9", 21.500, 46.892],
    ["M9", 9.500, 86.082], ["M9", 9.500, 88.082], ["M9", 9.500, 90.082], ["M9", 9.500, 92.082],
    ["M9", 9.500, 94.082], ["M9", 9.500, 96.082], ["M9", 9.500, 98.082], ["M9", 9.500, 100.082],
    ["M9", 15.500, 86.082], ["M9", 15.500, 88.082], ["M9", 15.500, 90.082], ["M9", 15.500, 92.082],
    ["M9", 15.500, 94.082], ["M9", 15.500, 96.082], ["M9", 15.500, 98.082], ["M9", 15.500, 100.082],
    ["M9", 21.500, 86.082], ["M9", 21.500, 88.082], ["M9", 21.500, 90.082], ["M9", 21.500, 92.082],
    ["M9", 21.500, 94.082], ["M9", 21.500, 96.082], ["M9", 21.500, 98.082], ["M9", 21.500, 100.082],
    ["M9", 9.500, 139.272], ["M9", 9.500, 141.272], ["M9", 9.500, 143.272], ["M9", 9.500, 145.272],
    ["M9", 9.500, 147.272], ["M9", 9.500, 149.272], ["M9", 9.500, 151.272], ["M9", 9.500, 153.272],
    ["M9", 15.500, 139.272], ["M9", 15.500, 141.272], ["M9", 15.500, 143.272], ["M9", 15.500, 145.272],
    ["M9", 15.500, 147.272], ["M9", 15.500, 149.272], ["M9", 15.500, 151.272], ["M9", 15.500, 153.272],
    ["M9", 21.500, 139.272], ["M9", 21.500, 141.272], ["M9", 21.500, 143.272], ["M9", 21.500, 145.272],
    ["M9", 21.500, 147.272], ["M9", 21.500, 149.272], ["M9", 21.500, 151.272], ["M9", 21.500, 153.272],
    ["M9", 9.500, 192.462], ["M9", 9.500, 194.462], ["M9", 9.500, 196.462], ["M9", 9.500, 198.462],
    ["M9", 9.500, 200.462], ["M9", 9.500, 202.462], ["M9", 9.500, 204.462], ["M9", 9.500, 206.462],
    ["M9", 15.500, 192.462], ["M9", 15.500, 194.462], ["M9", 15.500, 196.462], ["M9", 15.500, 198.462],
    ["M9", 15.500, 200.462], ["M9", 15.500, 202.462], ["M9", 15.500, 204.462], ["M9", 15.500, 206.462],
    ["M9", 21.500, 192.462], ["M9", 21.500, 194.462], ["M9", 21.500, 196.462], ["M9", 21.500, 198.462],
    ["M9", 21.500, 200.462], ["M9", 21.500, 202.462], ["M9", 21.500, 204.462], ["M9", 21.500, 206.462],
    ["M9", 63.500, 32.892], ["M9", 63.500, 34.892], ["M9", 63.500, 36.892], ["M9", 63.500, 38.892],
    ["M9", 63.500, 40.892], ["M9", 63.500, 42.892], ["M9", 63.500, 44.892], ["M9", 63.500, 46.892],
    ["M9", 69.500, 32.892], ["M9", 69.500, 34.892], ["M9", 69.500, 36.892], ["M9", 69.500, 38.892],
    ["M9", 69.500, 40.892], ["M9", 69.500, 42.892], ["M9", 69.500, 44.892], ["M9", 69.500, 46.892],
    ["M9", 75.500, 32.892], ["M9", 75.500, 34.892], ["M9", 75.500, 36.892], ["M9", 75.500, 38.892],
    ["M9", 75.500, 40.892], ["M9", 75.500, 42.892], ["M9", 75.500, 44.892], ["M9", 75.500, 46.892],
    ["M9", 63.500, 86.082], ["M9", 63.500, 88.082], ["M9", 63.500, 90.082], ["M9", 63.500, 92.082],
    ["M9", 63.500, 94.082], ["M9", 63.500, 96.082], ["M9", 63.500, 98.082], ["M9", 63.500, 100.082],
    ["M9", 69.500, 86.082], ["M9", 69.500, 88.082], ["M9", 69.500, 90.082], ["M9", 69.500, 92.082],
    ["M9", 69.500, 94.082], ["M9", 69.500, 96.082], ["M9", 69.500, 98.082], ["M9", 69.500, 100.082],
    ["M9", 75.500, 86.082], ["M9", 75.500, 88.082], ["M9", 75.500, 90.082], ["M9", 75.500, 92.082],
    ["M9", 75.500, 94.082], ["M9", 75.500, 96.082], ["M9", 75.500, 98.082], ["M9", 75.500, 100.082],
    ["M9", 63.500, 139.272], ["M9", 63.500, 141.272], ["M9", 63.500, 143.272], ["M9", 63.500, 145.272],
    ["M9", 63.500, 147.272], ["M9", 63.500, 149.272], ["M9", 63.500, 151.272], ["M9", 63.500, 153.272],
    ["M9", 69.500, 139.272], ["M9", 69.500, 141.272], ["M9", 69.500, 143.272], ["M9", 69.500, 145.272],
    ["M9", 69.500, 147.272], ["M9", 69.500, 149.272], ["M9", 69.500, 151.272], ["M9", 69.500, 153.272],
    ["M9", 75.500, 139.272], ["M9", 75.500, 141.272], ["M9", 75.500, 143.272], ["M9", 75.500, 145.272],
    ["M9", 75.500, 147.272], ["M9", 75.500, 149.272], ["M9", 75.500, 151.272], ["M9", 75.500, 153.272],
    ["M9", 63.500, 192.462], ["M9", 63.500, 194.462], ["M9", 63.500, 196.462], ["M9", 63.500, 198.462],
    ["M9", 63.500, 200.462], ["M9", 63.500, 202.462], ["M9", 63.500, 204.462], ["M9", 63.500, 206.462],
    ["M9", 69.500, 192.462], ["M9", 69.500, 194.462], ["M9", 69.500, 196.462], ["M9", 69.500, 198.462],
    ["M9", 69.500, 200.462], ["M9", 69.500, 202.462], ["M9", 69.500, 204.462], ["M9", 69.500, 206.462],
    ["M9", 75.500, 192.462], ["M9", 75.500, 194.462], ["M9", 75.500, 196.462], ["M9", 75.500, 198.462],
    ["M9", 75.500, 200.462], ["M9", 75.500, 202.462], ["M9", 75.500, 204.462], ["M9", 75.500, 206.462],
    ["M9", 117.500, 32.892], ["M9", 117.500, 34.892], ["M9", 117.500, 36.892], ["M9", 117.500, 38.892],
    ["M9", 117.500, 40.892], ["M9", 117.500, 42.892], ["M9", 117.500, 44.892], ["M9", 117.500, 46.892],
    ["M9", 123.500, 32.892], ["M9", 123.500, 34.892], ["M9", 123.500, 36.892], ["M9", 123.500, 38.892],
    ["M9", 123.500, 40.892], ["M9", 123.500, 42.892], ["M9", 123.500, 44.892], ["M9", 123.500, 46.892],
    ["M9", 129.500, 32.892], ["M9", 129.500, 34.892], ["M9", 129.500, 36.892], ["M9", 129.500, 38.892],
    ["M9", 129.500, 40.892], ["M9", 129.500, 42.892], ["M9", 129.500, 44.892], ["M9", 129.500, 46.892],
    ["M9", 117.500, 86.082], ["M9", 117.500, 88.082], ["M9", 117.500, 90.082], ["M9", 117.500, 92.082],
    ["M9", 117.500, 94.082], ["M9", 117.500, 96.082], ["M9", 117.500, 98.082], ["M9", 117.500, 100.082],
    ["M9", 123.500, 86.082], ["M9", 123.500, 88.082], ["M9", 123.500, 90.082], ["M9", 123.500, 92.082],
    ["M9", 123.500, 94.082], ["M9", 123.500, 96.082], ["M9", 123.500, 98.082], ["M9", 123.500, 100.082],
    ["M9", 129.500, 86.082], ["M9", 129.500, 88.082], ["M9", 129.500, 90.082], ["M9", 129.500, 92.082],
    ["M9", 129.500, 94.082], ["M9", 129.500, 96.082], ["M9", 129.500, 98.082], ["M9", 129.500, 100.082],
    ["M9", 117.500, 139.272], ["M9", 117.500, 141.272], ["M9", 117.500, 143.272], ["M9", 117.500, 145.272],
    ["M9", 117.500, 147.272], ["M9", 117.500, 149.272], ["M9", 117.500, 151.272], ["M9", 117.500, 153.272],
    ["M9", 123.500, 139.272], ["M9", 123.500, 141.272], ["M9", 123.500, 143.272], ["M9", 123.500, 145.272],
    ["M9", 123.500, 147.272], ["M9", 123.500, 149.272], ["M9", 123.500, 151.272], ["M9", 123.500, 153.272],
    ["M9", 129.500, 139.272], ["M9", 129.500, 141.272], ["M9", 129.500, 143.272], ["M9", 129.500, 145.272],
    ["M9", 129.500, 147.272], ["M9", 129.500, 149.272], ["M9", 129.500, 151.272], ["M9", 129.500, 153.272],
    ["M9", 117.500, 192.462], ["M9", 117.500, 194.462], ["M9", 117.500, 196.462], ["M9", 117.500, 198.462],
    ["M9", 117.500, 200.462], ["M9", 117.500, 202.462], ["M9", 117.500, 204.462], ["M9", 117.500, 206.462],
    ["M9", 123.500, 192.462], ["M9", 123.500, 194.462], ["M9", 123.500, 196.462], ["M9", 123.500, 198.462],
    ["M9", 123.500, 200.462], ["M9", 123.500, 202.462], ["M9", 123.500, 204.462], ["M9", 123.500, 206.462],
    ["M9", 129.500, 192.462], ["M9", 129.500, 194.462], ["M9", 129.500, 196.462], ["M9", 129.500, 198.462],
    ["M9", 129.500, 200.462], ["M9", 129.500, 202.462], ["M9", 129.500, 204.462], ["M9", 129.500, 206.462],
    ["M9", 171.500, 32.892], ["M9", 171.500, 34.892], ["M9", 171.500, 36.892], ["M9", 171.500, 38.892],
    ["M9", 171.500, 40.892], ["M9", 171.500, 42.892], ["M9", 171.500, 44.892], ["M9", 171.500, 46.892],
    ["M9", 177.500, 32.892], ["M9", 177.500, 34.892], ["M9", 177.500, 36.892], ["M9", 177.500, 38.892],
    ["M9", 177.500, 40.892], ["M9", 177.500, 42.892], ["M9", 177.500, 44.892], ["M9", 177.500, 46.892],
    ["M9", 171.500, 86.082], ["M9", 171.500, 88.082], ["M9", 171.500, 90.082], ["M9", 171.500, 92.082],
    ["M9", 171.500, 94.082], ["M9", 171.500, 96.082], ["M9", 171.500, 98.082], ["M9", 171.500, 100.082],
    ["M9", 177.500, 86.082], ["M9", 177.500, 88.082], ["M9", 177.500, 90.082], ["M9", 177.500, 92.082],
    ["M9", 177.500, 94.082], ["M9", 177.500, 96.082], ["M9", 177.500, 98.082], ["M9", 177.500, 100.082],
    ["M9", 171.500, 139.272], ["M9", 171.500, 141.272], ["M9", 171.500, 143.272], ["M9", 171.500, 145.272],
    ["M9", 171.500, 147.272], ["M9", 171.500, 149.272], ["M9", 171.500, 151.272], ["M9", 171.500, 153.272],
    ["M9", 177.500, 139.272], ["M9", 177.500, 141.272], ["M9", 177.500, 143.272], ["M9", 177.500, 145.272],
    ["M9", 177.500, 147.272], ["M9", 177.500, 149.272], ["M9", 177.500, 151.272], ["M9", 177.500, 153.272],
    ["M9", 171.500, 192.462], ["M9", 171.500, 194.462], ["M9", 171.500, 196.462], ["M9", 171.500, 198.462],
    ["M9", 171.500, 200.462], ["M9", 171.500, 202.462], ["M9", 171.500, 204.462], ["M9", 171.500, 206.462],
    ["M9", 177.500, 192.462], ["M9", 177.500, 194.462], ["M9", 177.500, 196.462], ["M9", 177.500, 198.462],
    ["M9", 177.500, 200.462], ["M9", 177.500, 202.462], ["M9", 177.500, 204.462], ["M9", 177.500, 206.462],
    ["M9", 225.500, 32.892], ["M9", 225.500, 34.892], ["M9", 225.500, 36.892], ["M9", 225.500, 38.892],
    ["M9", 225.500, 40.892], ["M9", 225.500, 42.892], ["M9", 225.500, 44.892], ["M9", 225.500, 46.892],
    ["M9", 231.500, 32.892], ["M9", 231.500, 34.892], ["M9", 231.500, 36.892], ["M9", 231.500, 38.892],
    ["M9", 231.500, 40.892], ["M9", 231.500, 42.892], ["M9", 231.500, 44.892], ["M9", 231.500, 46.892],
    ["M9", 225.500, 86.082], ["M9", 225.500, 88.082], ["M9", 225.500, 90.082], ["M9", 225.500, 92.082],
    ["M9", 225.500, 94.082], ["M9", 225.500, 96.082], ["M9", 225.500, 98.082], ["M9", 225.500, 100.082],
    ["M9", 231.500, 86.082], ["M9", 231.500, 88.082], ["M9", 231.500, 90.082], ["M9", 231.500, 92.082],
    ["M9", 231.500, 94.082], ["M9", 231.500, 96.082], ["M9", 231.500, 98.082], ["M9", 231.500, 100.082],
    ["M9", 225.500, 139.272], ["M9", 225.500, 141.272], ["M9", 225.500, 143.272], ["M9", 225.500, 145.272],
    ["M9", 225.500, 147.272], ["M9", 225.500, 149.272], ["M9", 225.500, 151.272], ["M9", 225.500, 153.272],
    ["M9", 231.500, 139.272], ["M9", 231.500, 141.272], ["M9", 231.500, 143.272], ["M9", 231.500, 145.272],
    ["M9", 231.500, 147.272], ["M9", 231.500, 149.272], ["M9", 231.500, 151.272], ["M9", 231.500, 153.272],
    ["M9", 225.500, 192.462], ["M9", 225.500, 194.462], ["M9", 225.500, 196.462], ["M9", 225.500, 198.462],
    ["M9", 225.500, 200.462], ["M9", 225.500, 202.462], ["M9", 225.500, 204.462], ["M9", 225.500, 206.462],
    ["M9", 231.500, 192.462], ["M9", 231.500, 194.462], ["M9", 231.500, 196.462], ["M9", 231.500, 198.462],
    ["M9", 231.500, 200.462], ["M9", 231.500, 202.462], ["M9", 231.500, 204.462], ["M9", 231.500, 206.462],
    ["M9", 273.500, 32.892], ["M9", 273.500, 34.892], ["M9", 273.500, 36.892], ["M9", 273.500, 38.892],
    ["M9", 273.500, 40.892], ["M9", 273.500, 42.892], ["M9", 273.500, 44.892], ["M9", 273.500, 46.892],
    ["M9", 279.500, 32.892], ["M9", 279.500, 34.892], ["M9", 279.500, 36.892], ["M9", 279.500, 38.892],
    ["M9", 279.500, 40.892], ["M9", 279.500, 42.892], ["M9", 279.500, 44.892], ["M9", 279.500, 46.892],
    ["M9", 285.500, 32.892], ["M9", 285.500, 34.892], ["M9", 285.500, 36.892], ["M9", 285.500, 38.892],
    ["M9", 285.500, 40.892], ["M9", 285.500, 42.892], ["M9", 285.500, 44.892], ["M9", 285.500, 46.892],
    ["M9", 273.500, 86.082], ["M9", 273.500, 88.082], ["M9", 273.500, 90.082], ["M9", 273.500, 92.082],
    ["M9", 273.500, 94.082], ["M9", 273.500, 96.082], ["M9", 273.500, 98.082], ["M9", 273.500, 100.082],
    ["M9", 279.500, 86.082], ["M9", 279.500, 88.082], ["M9", 279.500, 90.082], ["M9", 279.500, 92.082],
    ["M9", 279.500, 94.082], ["M9", 279.500, 96.082], ["M9", 279.500, 98.082], ["M9", 279.500, 100.082],
    ["M9", 285.500, 86.082], ["M9", 285.500, 88.082], ["M9", 285.500, 90.082], ["M9", 285.500, 92.082],
    ["M9", 285.500, 94.082], ["M9", 285.500, 96.082], ["M9", 285.500, 98.082], ["M9", 285.500, 100.082],
    ["M9", 273.500, 139.272], ["M9", 273.500, 141.272], ["M9", 273.500, 143.272], ["M9", 273.500, 145.272],
    ["M9", 273.500, 147.272], ["M9", 273.500, 149.272], ["M9", 273.500, 151.272], ["M9", 273.500, 153.272],
    ["M9", 279.500, 139.272], ["M9", 279.500, 141.272], ["M9", 279.500, 143.272], ["M9", 279.500, 145.272],
    ["M9", 279.500, 147.272], ["M9", 279.500, 149.272], ["M9", 279.500, 151.272], ["M9", 279.500, 153.272],
    ["M9", 285.500, 139.272], ["M9", 285.500, 141.272], ["M9", 285.500, 143.272], ["M9", 285.500, 145.272],
    ["M9", 285.500, 147.272], ["M9", 285.500, 149.272], ["M9", 285.500, 151.272], ["M9", 285.500, 153.272],
    ["M9", 273.500, 192.462], ["M9", 273.500, 194.462], ["M9", 273.500, 196.462], ["M9", 273.500, 198.462],
    ["M9", 273.500, 200.462], ["M9", 273.500, 202.462], ["M9", 273.500, 204.462], ["M9", 273.500, 206.462],
    ["M9", 279.500, 192.462], ["M9", 279.500, 194.462], ["M9", 279.500, 196.462], ["M9", 279.500, 198.462],
    ["M9", 279.500, 200.462], ["M9", 279.500, 202.462], ["M9", 279.500, 204.462], ["M9", 279.500, 206.462],
    ["M9", 285.500, 192.462], ["M9", 285.500, 194.462], ["M9", 285.500, 196.462], ["M9", 285.500, 198.462],
    ["M9", 285.500, 200.462], ["M9", 285.500, 202.462], ["M9", 285.500, 204.462], ["M9", 285.500, 206.462],
]
sources.VSS = [
    ["M9", 12.500, 6.297], ["M9", 12.500, 8.297], ["M9", 12.500, 10.297], ["M9", 12.500, 12.297],
    ["M9", 12.500, 14.297], ["M9", 12.500, 16.297], ["M9", 12.500, 18.297], ["M9", 12.500, 20.297],
    ["M9", 18.500, 6.297], ["M9", 18.500, 8.297], ["M9", 18.500, 10.297], ["M9", 18.500, 12.297],
    ["M9", 18.500, 14.297], ["M9", 18.500, 16.297], ["M9", 18.500, 18.297], ["M9", 18.500, 20.297],
    ["M9", 24.500, 6.297], ["M9", 24.500, 8.297], ["M9", 24.500, 10.297], ["M9", 24.500, 12.297],
    ["M9", 24.500, 14.297], ["M9", 24.500, 16.297], ["M9", 24.500, 18.297], ["M9", 24.500, 20.297],
    ["M9", 12.500, 59.487], ["M9", 12.500, 61.487], ["M9", 12.500, 63.487], ["M9", 12.500, 65.487],
    ["M9", 12.500, 67.487], ["M9", 12.500, 69.487], ["M9", 12.500, 71.487], ["M9", 12.500, 73.487],
    ["M9", 18.500, 59.487], ["M9", 18.500, 61.487], ["M9", 18.500, 63.487], ["M9", 18.500, 65.487],
    ["M9", 18.500, 67.487], ["M9", 18.500, 69.487], ["M9", 18.500, 71.487], ["M9", 18.500, 73.487],
    ["M9", 24.500, 59.487], ["M9", 24.500, 61.487], ["M9", 24.500, 63.487], ["M9", 24.500, 65.487],
    ["M9", 24.500, 67.487], ["M9", 24.500, 69.487], ["M9", 24.500, 71.487], ["M9", 24.500, 73.487],
    ["M9", 12.500, 112.677], ["M9", 12.500, 114.677], ["M9", 12.500, 116.677], ["M9", 12.500, 118.677],
    ["M9", 12.500, 120.677], ["M9", 12.500, 122.677], ["M9", 12.500, 124.677], ["M9", 12.500, 126.677],
    ["M9", 18.500, 112.677], ["M9", 18.500, 114.677], ["M9", 18.500, 116.677], ["M9", 18.500, 118.677],
    ["M9", 18.500, 120.677], ["M9", 18.500, 122.677], ["M9", 18.500, 124.677], ["M9", 18.500, 126.677],
    ["M9", 24.500, 112.677], ["M9", 24.500, 114.677], ["M9", 24.500, 116.677], ["M9", 24.500, 118.677],
    ["M9", 24.500, 120.677], ["M9", 24.500, 122.677], ["M9", 24.500, 124.677], ["M9", 24.500, 126.677],
    ["M9", 12.500, 165.868], ["M9", 12.500, 167.868], ["M9", 12.500, 169.868], ["M9", 12.500, 171.868],
    ["M9", 12.500, 173.868], ["M9", 12.500, 175.868], ["M9", 12.500, 177.868], ["M9", 12.500, 179.868],
    ["M9", 18.500, 165.868], ["M9", 18.500, 167.868], ["M9", 18.500, 169.868], ["M9", 18.500, 171.868],
    ["M9", 18.500, 173.868], ["M9", 18.500, 175.868], ["M9", 18.500, 177.868], ["M9", 18.500, 179.868],
    ["M9", 24.500, 165.868], ["M9", 24.500, 167.868], ["M9", 24.500, 169.868], ["M9", 24.500, 171.868],
    ["M9", 24.500, 173.868], ["M9", 24.500, 175.868], ["M9", 24.500, 177.868], ["M9", 24.500, 179.868],
    ["M9", 66.500, 6.297], ["M9", 66.500, 8.297], ["M9", 66.500, 10.297], ["M9", 66.500, 12.297],
    ["M9", 66.500, 14.297], ["M9", 66.500, 16.297], ["M9", 66.500, 18.297], ["M9", 66.500, 20.297],
    ["M9", 72.500, 6.297], ["M9", 72.500, 8.297], ["M9", 72.500, 10.297], ["M9", 72.500, 12.297],
    ["M9", 72.500, 14.297], ["M9", 72.500, 16.297], ["M9", 72.500, 18.297], ["M9", 72.500, 20.297],
    ["M9", 66.500, 59.487], ["M9", 66.500, 61.487], ["M9", 66.500, 63.487], ["M9", 66.500, 65.487],
    ["M9", 66.500, 67.487], ["M9", 66.500, 69.487], ["M9", 66.500, 71.487], ["M9", 66.500, 73.487],
    ["M9", 72.500, 59.487], ["M9", 72.500, 61.487], ["M9", 72.500, 63.487], ["M9", 72.500, 65.487],
    ["M9", 72.500, 67.487], ["M9", 72.500, 69.487], ["M9", 72.500, 71.487], ["M9", 72.500, 73.487],
    ["M9", 66.500, 112.677], ["M9", 66.500, 114.677], ["M9", 66.500, 116.677], ["M9", 66.500, 118.677],
    ["M9", 66.500, 120.677], ["M9", 66.500, 122.677], ["M9", 66.500, 124.677], ["M9", 66.500, 126.677],
    ["M9", 72.500, 112.677], ["M9", 72.500, 114.677], ["M9", 72.500, 116.677], ["M9", 72.500, 118.677],
    ["M9", 72.500, 120.677], ["M9", 72.500, 122.677], ["M9", 72.500, 124.677], ["M9", 72.500, 126.677],
    ["M9", 66.500, 165.868], ["M9", 66.500, 167.868], ["M9", 66.500, 169.868], ["M9", 66.500, 171.868],
    ["M9", 66.500, 173.868], ["M9", 66.500, 175.868], ["M9", 66.500, 177.868], ["M9", 66.500, 179.868],
    ["M9", 72.500, 165.868], ["M9", 72.500, 167.868], ["M9", 72.500, 169.868], ["M9", 72.500, 171.868],
    ["M9", 72.500, 173.868], ["M9", 72.500, 175.868], ["M9", 72.500, 177.868], ["M9", 72.500, 179.868],
    ["M9", 120.500, 6.297], ["M9", 120.500, 8.297], ["M9", 120.500, 10.297], ["M9", 120.500, 12.297],
    ["M9", 120.500, 14.297], ["M9", 120.500, 16.297], ["M9", 120.500, 18.297], ["M9", 120.500, 20.297],
    ["M9", 126.500, 6.297], ["M9", 126.500, 8.297], ["M9", 126.500, 10.297], ["M9", 126.500, 12.297],
    ["M9", 126.500, 14.297], ["M9", 126.500, 16.297], ["M9", 126.500, 18.297], ["M9", 126.500, 20.297],
    ["M9", 120.500, 59.487], ["M9", 120.500, 61.487], ["M9", 120.500, 63.487], ["M9", 120.500, 65.487],
    ["M9", 120.500, 67.487], ["M9", 120.500, 69.487], ["M9", 120.500, 71.487], ["M9", 120.500, 73.487],
    ["M9", 126.500, 59.487], ["M9", 126.500, 61.487], ["M9", 126.500, 63.487], ["M9", 126.500, 65.487],
    ["M9", 126.500, 67.487], ["M9", 126.500, 69.487], ["M9", 126.500, 71.487], ["M9", 126.500, 73.487],
    ["M9", 120.500, 112.677], ["M9", 120.500, 114.677], ["M9", 120.500, 116.677], ["M9", 120.500, 118.677],
    ["M9", 120.500, 120.677], ["M9", 120.500, 122.677], ["M9", 120.500, 124.677], ["M9", 120.500, 126.677],
    ["M9", 126.500, 112.677], ["M9", 126.500, 114.677], ["M9", 126.500, 116.677], ["M9", 126.500, 118.677],
    ["M9", 126.500, 120.677], ["M9", 126.500, 122.677], ["M9", 126.500, 124.677], ["M9", 126.500, 126.677],
    ["M9", 120.500, 165.868], ["M9", 120.500, 167.868], ["M9", 120.500, 169.868], ["M9", 120.500, 171.868],
    ["M9", 120.500, 173.868], ["M9", 120.500, 175.868], ["M9", 120.500, 177.868], ["M9", 120.500, 179.868],
    ["M9", 126.500, 165.868], ["M9", 126.500, 167.868], ["M9", 126.500, 169.868], ["M9", 126.500, 171.868],
    ["M9", 126.500, 173.868], ["M9", 126.500, 175.868], ["M9", 126.500, 177.868], ["M9", 126.500, 179.868],
    ["M9", 168.500, 6.297], ["M9", 168.500, 8.297], ["M9", 168.500, 10.297], ["M9", 168.500, 12.297],
    ["M9", 168.500, 14.297], ["M9", 168.500, 16.297], ["M9", 168.500, 18.297], ["M9", 168.500, 20.297],
    ["M9", 174.500, 6.297], ["M9", 174.500, 8.297], ["M9", 174.500, 10.297], ["M9", 174.500, 12.297],
    ["M9", 174.500, 14.297], ["M9", 174.500, 16.297], ["M9", 174.500, 18.297], ["M9", 174.500, 20.297],
    ["M9", 180.500, 6.297], ["M9", 180.500, 8.297], ["M9", 180.500, 10.297], ["M9", 180.500, 12.297],
    ["M9", 180.500, 14.297], ["M9", 180.500, 16.297], ["M9", 180.500, 18.297], ["M9", 180.500, 20.297],
    ["M9", 168.500, 59.487], ["M9", 168.500, 61.487], ["M9", 168.500, 63.487], ["M9", 168.500, 65.487],
    ["M9", 168.500, 67.487], ["M9", 168.500, 69.487], ["M9", 168.500, 71.487], ["M9", 168.500, 73.487],
    ["M9", 174.500, 59.487], ["M9", 174.500, 61.487], ["M9", 174.500, 63.487], ["M9", 174.500, 65.487],
    ["M9", 174.500, 67.487], ["M9", 174.500, 69.487], ["M9", 174.500, 71.487], ["M9", 174.500, 73.487],
    ["M9", 180.500, 59.487], ["M9", 180.500, 61.487], ["M9", 180.500, 63.487], ["M9", 180.500, 65.487],
    ["M9", 180.500, 67.487], ["M9", 180.500, 69.487], ["M9", 180.500, 71.487], ["M9", 180.500, 73.487],
    ["M9", 168.500, 112.677], ["M9", 168.500, 114.677], ["M9", 168.500, 116.677], ["M9", 168.500, 118.677],
    ["M9", 168.500, 120.677], ["M9", 168.500, 122.677], ["M9", 168.500, 124.677], ["M9", 168.500, 126.677],
    ["M9", 174.500, 112.677], ["M9", 174.500, 114.677], ["M9", 174.500, 116.677], ["M9", 174.500, 118.677],
    ["M9", 174.500, 120.677], ["M9", 174.500, 122.677], ["M9", 174.500, 124.677], ["M9", 174.500, 126.677],
    ["M9", 180.500, 112.677], ["M9", 180.500, 114.677], ["M9", 180.500, 116.677], ["M9", 180.500, 118.677],
    ["M9", 180.500, 120.677], ["M9", 180.500, 122.677], ["M9", 180.500, 124.677], ["M9", 180.500, 126.677],
    ["M9", 168.500, 165.868], ["M9", 168.500, 167.868], ["M9", 168.500, 169.868], ["M9", 168.500, 171.868],
    ["M9", 168.500, 173.868], ["M9", 168.500, 175.868], ["M9", 168.500, 177.868], ["M9", 168.500, 179.868],
    ["M9", 174.500, 165.868], ["M9", 174.500, 167.868], ["M9", 174.500, 169.868], ["M9", 174.500, 171.868],
    ["M9", 174.500, 173.868], ["M9", 174.500, 175.868], ["M9", 174.500, 177.868], ["M9", 174.500, 179.868],
    ["M9", 180.500, 165.868], ["M9", 180.500, 167.868], ["M9", 180.500, 169.868], ["M9", 180.500, 171.868],
    ["M9", 180.500, 173.868], ["M9", 180.500, 175.868], ["M9", 180.500, 177.868], ["M9", 180.500, 179.868],
    ["M9", 222.500, 6.297], ["M9", 222.500, 8.297], ["M9", 222.500, 10.297], ["M9", 222.500, 12.297],
    ["M9", 222.500, 14.297], ["M9", 222.500, 16.297], ["M9", 222.500, 18.297], ["M9", 222.500, 20.297],
    ["M9", 228.500, 6.297], ["M9", 228.500, 8.297], ["M9", 228.500, 10.297], ["M9", 228.500, 12.297],
    ["M9", 228.500, 14.297], ["M9", 228.500, 16.297], ["M9", 228.500, 18.297], ["M9", 228.500, 20.297],
    ["M9", 234.500, 6.297], ["M9", 234.500, 8.297], ["M9", 234.500, 10.297], ["M9", 234.500, 12.297],
    ["M9", 234.500, 14.297], ["M9", 234.500, 16.297], ["M9", 234.500, 18.297], ["M9", 234.500, 20.297],
    ["M9", 222.500, 59.487], ["M9", 222.500, 61.487], ["M9", 222.500, 63.487], ["M9", 222.500, 65.487],
    ["M9", 222.500, 67.487], ["M9", 222.500, 69.487], ["M9", 222.500, 71.487], ["M9", 222.500, 73.487],
    ["M9", 228.500, 59.487], ["M9", 228.500, 61.487], ["M9", 228.500, 63.487], ["M9", 228.500, 65.487],
    ["M9", 228.500, 67.487], ["M9", 228.500, 69.487], ["M9", 228.500, 71.487], ["M9", 228.500, 73.487],
    ["M9", 234.500, 59.487], ["M9", 234.500, 61.487], ["M9", 234.500, 63.487], ["M9", 234.500, 65.487],
    ["M9", 234.500, 67.487], ["M9", 234.500, 69.487], ["M9", 234.500, 71.487], ["M9", 234.500, 73.487],
    ["M9", 222.500, 112.677], ["M9", 222.500, 114.677], ["M9", 222.500, 116.677], ["M9", 222.500, 118.677],
    ["M9", 222.500, 120.677], ["M9", 222.500, 122.677], ["M9", 222.500, 124.677], ["M9", 222.500, 126.677],
    ["M9", 228.500, 112.677], ["M9", 228.500, 114.677], ["M9", 228.500, 116.677], ["M9", 228.500, 118.677],
    ["M9", 228.500, 120.677], ["M9", 228.500, 122.677], ["M9", 228.500, 124.677], ["M9", 228.500, 126.677],
    ["M9", 234.500, 112.677], ["M9", 234.500, 114.677], ["M9", 234.500, 116.677], ["M9", 234.500, 118.677],
    ["M9", 234.500, 120.677], ["M9", 234.500, 122.677], ["M9", 234.500, 124.677], ["M9", 234.500, 126.677],
    ["M9", 222.500, 165.868], ["M9", 222.500, 167.868], ["M9", 222.500, 169.868], ["M9", 222.500, 171.868],
    ["M9", 222.500, 173.868], ["M9", 222.500, 175.868], ["M9", 222.500, 177.868], ["M9", 222.500, 179.868],
    ["M9", 228.500, 165.868], ["M9", 228.500, 167.868], ["M9", 228.500, 169.868], ["M9", 228.500, 171.868],
    ["M9", 228.500, 173.868], ["M9", 228.500, 175.868], ["M9", 228.500, 177.868], ["M9", 228.500, 179.868],
    ["M9", 234.500, 165.868], ["M9", 234.500, 167.868], ["M9", 234.500, 169.868], ["M9", 234.500, 171.868],
    ["M9", 234.500, 173.868], ["M9", 234.500, 175.868], ["M9", 234.500, 177.868], ["M9", 234.500, 179.868],
    ["M9", 276.500, 6.297], ["M9", 276.500, 8.297], ["M9", 276.500, 10.297], ["M9", 276.500, 12.297],
    ["M9", 276.500, 14.297], ["M9", 276.500, 16.297], ["M9", 276.500, 18.297], ["M9", 276.500, 20.297],
    ["M9", 282.500, 6.297], ["M9", 282.500, 8.297], ["M9", 282.500, 10.297], ["M9", 282.500, 12.297],
    ["M9", 282.500, 14.297], ["M9", 282.500, 16.297], ["M9", 282.500, 18.297], ["M9", 282.500, 20.297],
    ["M9", 288.500, 6.297], ["M9", 288.500, 8.297], ["M9", 288.500, 10.297], ["M9", 288.500, 12.297],
    ["M9", 288.500, 14.297], ["M9", 288.500, 16.297], ["M9", 288.500, 18.297], ["M9", 288.500, 20.297],
    ["M9", 276.500, 59.487], ["M9", 276.500, 61.487], ["M9", 276.500, 63.487], ["M9", 276.500, 65.487],
    ["M9", 276.500, 67.487], ["M9", 276.500, 69.487], ["M9", 276.500, 71.487], ["M9", 276.500, 73.487],
    ["M9", 282.500, 59.487], ["M9", 282.500, 61.487], ["M9", 282.500, 63.487], ["M9", 282.500, 65.487],
    ["M9", 282.500, 67.487], ["M9", 282.500, 69.487], ["M9", 282.500, 71.487], ["M9", 282.500, 73.487],
    ["M9", 288.500, 59.487], ["M9", 288.500, 61.487], ["M9", 288.500, 63.487], ["M9", 288.500, 65.487],
    ["M9", 288.500, 67.487], ["M9", 288.500, 69.487], ["M9", 288.500, 71.487], ["M9", 288.500, 73.487],
    ["M9", 276.500, 112.677], ["M9", 276.500, 114.677], ["M9", 276.500, 116.677], ["M9", 276.500, 118.677],
    ["M9", 276.500, 120.677], ["M9", 276.500, 122.677], ["M9", 276.500, 124.677], ["M9", 276.500, 126.677],
    ["M9", 282.500, 112.677], ["M9", 282.500, 114.677], ["M9", 282.500, 116.677], ["M9", 282.500, 118.677],
    ["M9", 282.500, 120.677], ["M9", 282.500, 122.677], ["M9", 282.500, 124.677], ["M9", 282.500, 126.677],
    ["M9", 288.500, 112.677], ["M9", 288.500, 114.677], ["M9", 288.500, 116.677], ["M9", 288.500, 118.677],
    ["M9", 288.500, 120.677], ["M9", 288.500, 122.677], ["M9", 288.500, 124.677], ["M9", 288.500, 126.677],
    ["M9", 276.500, 165.868], ["M9", 276.500, 167.868], ["M9", 276.500, 169.868], ["M9", 276.500, 171.868],
    ["M9", 276.500, 173.868], ["M9", 276.500, 175.868], ["M9", 276.500, 177.868], ["M9", 276.500, 179.868],
    ["M9", 282.500, 165.868], ["M9", 282.500, 167.868], ["M9", 282.500, 169.868], ["M9", 282.500, 171.868],
    ["M9", 282.500, 173.868], ["M9", 282.500, 175.868], ["M9", 282.500, 177.868], ["M9", 282.500, 179.868],
    ["M9", 288.500, 165.868], ["M9", 288.500, 167.868], ["M9", 288.500, 169.868], ["M9", 288.500, 171.868],
    ["M9", 288.500, 173.868], ["M9", 288.500, 175.868], ["M9", 288.500, 177.868], ["M9", 288.500, 179.868],
]
