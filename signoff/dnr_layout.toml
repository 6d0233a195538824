# dnr as laid out, shared by the sign-off of each speed grade
design = "design.json"

[files]
synth = "build/synth/dnr.v"
def = "build/layout/8_final.def"
gds = "build/layout/dnr.gds"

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

# The SoC feeds the block from flip-chip bumps on its M9 straps, not along their whole length.
# Each rail has a bump every 50 um in both directions, which gives 24 bumps a rail on this
# outline and about 15 mA a bump. The two rails share the columns and take alternate rows, so
# neighbouring bumps stand 25 um apart, and a 16 um pad leaves 9 um between pads. The pitch and
# the pad are the SoC's bump plan as assumed for this block, and the top-level owner must confirm
# them, since the SoC's own drop adds to the block's. A pad covers 16 um of every M9 strap of its
# rail beneath it, so each strap is fed along that length, in squares of the strap's width.
# scripts/power_sources.py writes the points from the final DEF, and they are written again
# whenever the outline or the M9 straps move.
[power]
sources.VDD = [
    ["M9", 11.660, 30.463], ["M9", 11.660, 32.463], ["M9", 11.660, 34.463], ["M9", 11.660, 36.463],
    ["M9", 11.660, 38.463], ["M9", 11.660, 40.463], ["M9", 11.660, 42.463], ["M9", 11.660, 44.463],
    ["M9", 17.660, 30.463], ["M9", 17.660, 32.463], ["M9", 17.660, 34.463], ["M9", 17.660, 36.463],
    ["M9", 17.660, 38.463], ["M9", 17.660, 40.463], ["M9", 17.660, 42.463], ["M9", 17.660, 44.463],
    ["M9", 23.660, 30.463], ["M9", 23.660, 32.463], ["M9", 23.660, 34.463], ["M9", 23.660, 36.463],
    ["M9", 23.660, 38.463], ["M9", 23.660, 40.463], ["M9", 23.660, 42.463], ["M9", 23.660, 44.463],
    ["M9", 11.660, 80.413], ["M9", 11.660, 82.413], ["M9", 11.660, 84.413], ["M9", 11.660, 86.413],
    ["M9", 11.660, 88.413], ["M9", 11.660, 90.413], ["M9", 11.660, 92.413], ["M9", 11.660, 94.413],
    ["M9", 17.660, 80.413], ["M9", 17.660, 82.413], ["M9", 17.660, 84.413], ["M9", 17.660, 86.413],
    ["M9", 17.660, 88.413], ["M9", 17.660, 90.413], ["M9", 17.660, 92.413], ["M9", 17.660, 94.413],
    ["M9", 23.660, 80.413], ["M9", 23.660, 82.413], ["M9", 23.660, 84.413], ["M9", 23.660, 86.413],
    ["M9", 23.660, 88.413], ["M9", 23.660, 90.413], ["M9", 23.660, 92.413], ["M9", 23.660, 94.413],
    ["M9", 11.660, 130.363], ["M9", 11.660, 132.363], ["M9", 11.660, 134.363], ["M9", 11.660, 136.363],
    ["M9", 11.660, 138.363], ["M9", 11.660, 140.363], ["M9", 11.660, 142.363], ["M9", 11.660, 144.363],
    ["M9", 17.660, 130.363], ["M9", 17.660, 132.363], ["M9", 17.660, 134.363], ["M9", 17.660, 136.363],
    ["M9", 17.660, 138.363], ["M9", 17.660, 140.363], ["M9", 17.660, 142.363], ["M9", 17.660, 144.363],
    ["M9", 23.660, 130.363], ["M9", 23.660, 132.363], ["M9", 23.660, 134.363], ["M9", 23.660, 136.363],
    ["M9", 23.660, 138.363], ["M9", 23.660, 140.363], ["M9", 23.660, 142.363], ["M9", 23.660, 144.363],
    ["M9", 11.660, 180.312], ["M9", 11.660, 182.312], ["M9", 11.660, 184.312], ["M9", 11.660, 186.312],
    ["M9", 11.660, 188.312], ["M9", 11.660, 190.312], ["M9", 11.660, 192.312], ["M9", 11.660, 194.312],
    ["M9", 17.660, 180.312], ["M9", 17.660, 182.312], ["M9", 17.660, 184.312], ["M9", 17.660, 186.312],
    ["M9", 17.660, 188.312], ["M9", 17.660, 190.312], ["M9", 17.660, 192.312], ["M9", 17.660, 194.312],
    ["M9", 23.660, 180.312], ["M9", 23.660, 182.312], ["M9", 23.660, 184.312], ["M9", 23.660, 186.312],
    ["M9", 23.660, 188.312], ["M9", 23.660, 190.312], ["M9", 23.660, 192.312], ["M9", 23.660, 194.312],
    ["M9", 59.660, 30.463], ["M9", 59.660, 32.463], ["M9", 59.660, 34.463], ["M9", 59.660, 36.463],
    ["M9", 59.660, 38.463], ["M9", 59.660, 40.463], ["M9", 59.660, 42.463], ["M9", 59.660, 44.463],
    ["M9", 65.660, 30.463], ["M9", 65.660, 32.463], ["M9", 65.660, 34.463], ["M9", 65.660, 36.463],
    ["M9", 65.660, 38.463], ["M9", 65.660, 40.463], ["M9", 65.660, 42.463], ["M9", 65.660, 44.463],
    ["M9", 71.660, 30.463], ["M9", 71.660, 32.463], ["M9", 71.660, 34.463], ["M9", 71.660, 36.463],
    ["M9", 71.660, 38.463], ["M9", 71.660, 40.463], ["M9", 71.660, 42.463], ["M9", 71.660, 44.463],
    ["M9", 59.660, 80.413], ["M9", 59.660, 82.413], ["M9", 59.660, 84.413], ["M9", 59.660, 86.413],
    ["M9", 59.660, 88.413], ["M9", 59.660, 90.413], ["M9", 59.660, 92.413], ["M9", 59.660, 94.413],
    ["M9", 65.660, 80.413], ["M9", 65.660, 82.413], ["M9", 65.660, 84.413], ["M9", 65.660, 86.413],
    ["M9", 65.660, 88.413], ["M9", 65.660, 90.413], ["M9", 65.660, 92.413], ["M9", 65.660, 94.413],
    ["M9", 71.660, 80.413], ["M9", 71.660, 82.413], ["M9", 71.660, 84.413], ["M9", 71.660, 86.413],
    ["M9", 71.660, 88.413], ["M9", 71.660, 90.413], ["M9", 71.660, 92.413], ["M9", 71.660, 94.413],
    ["M9", 59.660, 130.363], ["M9", 59.660, 132.363], ["M9", 59.660, 134.363], ["M9", 59.660, 136.363],
    ["M9", 59.660, 138.363], ["M9", 59.660, 140.363], ["M9", 59.660, 142.363], ["M9", 59.660, 144.363],
    ["M9", 65.660, 130.363], ["M9", 65.660, 132.363], ["M9", 65.660, 134.363], ["M9", 65.660, 136.363],
    ["M9", 65.660, 138.363], ["M9", 65.660, 140.363], ["M9", 65.660, 142.363], ["M9", 65.660, 144.363],
    ["M9", 71.660, 130.363], ["M9", 71.660, 132.363], ["M9", 71.660, 134.363], ["M9", 71.660, 136.363],
    ["M9", 71.660, 138.363], ["M9", 71.660, 140.363], ["M9", 71.660, 142.363], ["M9", 71.660, 144.363],
    ["M9", 59.660, 180.312], ["M9", 59.660, 182.312], ["M9", 59.660, 184.312], ["M9", 59.660, 186.312],
    ["M9", 59.660, 188.312], ["M9", 59.660, 190.312], ["M9", 59.660, 192.312], ["M9", 59.660, 194.312],
    ["M9", 65.660, 180.312], ["M9", 65.660, 182.312], ["M9", 65.660, 184.312], ["M9", 65.660, 186.312],
    ["M9", 65.660, 188.312], ["M9", 65.660, 190.312], ["M9", 65.660, 192.312], ["M9", 65.660, 194.312],
    ["M9", 71.660, 180.312], ["M9", 71.660, 182.312], ["M9", 71.660, 184.312], ["M9", 71.660, 186.312],
    ["M9", 71.660, 188.312], ["M9", 71.660, 190.312], ["M9", 71.660, 192.312], ["M9", 71.660, 194.312],
    ["M9", 113.660, 30.463], ["M9", 113.660, 32.463], ["M9", 113.660, 34.463], ["M9", 113.660, 36.463],
    ["M9", 113.660, 38.463], ["M9", 113.660, 40.463], ["M9", 113.660, 42.463], ["M9", 113.660, 44.463],
    ["M9", 119.660, 30.463], ["M9", 119.660, 32.463], ["M9", 119.660, 34.463], ["M9", 119.660, 36.463],
    ["M9", 119.660, 38.463], ["M9", 119.660, 40.463], ["M9", 119.660, 42.463], ["M9", 119.660, 44.463],
    ["M9", 113.660, 80.413], ["M9", 113.660, 82.413], ["M9", 113.660, 84.413], ["M9", 113.660, 86.413],
    ["M9", 113.660, 88.413], ["M9", 113.660, 90.413], ["M9", 113.660, 92.413], ["M9", 113.660, 94.413],
    ["M9", 119.660, 80.413], ["M9", 119.660, 82.413], ["M9", 119.660, 84.413], ["M9", 119.660, 86.413],
    ["M9", 119.660, 88.413], ["M9", 119.660, 90.413], ["M9", 119.660, 92.413], ["M9", 119.660, 94.413],
    ["M9", 113.660, 130.363], ["M9", 113.660, 132.363], ["M9", 113.660, 134.363], ["M9", 113.660, 136.363],
    ["M9", 113.660, 138.363], ["M9", 113.660, 140.363], ["M9", 113.660, 142.363], ["M9", 113.660, 144.363],
    ["M9", 119.660, 130.363], ["M9", 119.660, 132.363], ["M9", 119.660, 134.363], ["M9", 119.660, 136.363],
    ["M9", 119.660, 138.363], ["M9", 119.660, 140.363], ["M9", 119.660, 142.363], ["M9", 119.660, 144.363],
    ["M9", 113.660, 180.312], ["M9", 113.660, 182.312], ["M9", 113.660, 184.312], ["M9", 113.660, 186.312],
    ["M9", 113.660, 188.312], ["M9", 113.660, 190.312], ["M9", 113.660, 192.312], ["M9", 113.660, 194.312],
    ["M9", 119.660, 180.312], ["M9", 119.660, 182.312], ["M9", 119.660, 184.312], ["M9", 119.660, 186.312],
    ["M9", 119.660, 188.312], ["M9", 119.660, 190.312], ["M9", 119.660, 192.312], ["M9", 119.660, 194.312],
    ["M9", 161.660, 30.463], ["M9", 161.660, 32.463], ["M9", 161.660, 34.463], ["M9", 161.660, 36.463],
    ["M9", 161.660, 38.463], ["M9", 161.660, 40.463], ["M9", 161.660, 42.463], ["M9", 161.660, 44.463],
    ["M9", 167.660, 30.463], ["M9", 167.660, 32.463], ["M9", 167.660, 34.463], ["M9", 167.660, 36.463],
    ["M9", 167.660, 38.463], ["M9", 167.660, 40.463], ["M9", 167.660, 42.463], ["M9", 167.660, 44.463],
    ["M9", 173.660, 30.463], ["M9", 173.660, 32.463], ["M9", 173.660, 34.463], ["M9", 173.660, 36.463],
    ["M9", 173.660, 38.463], ["M9", 173.660, 40.463], ["M9", 173.660, 42.463], ["M9", 173.660, 44.463],
    ["M9", 161.660, 80.413], ["M9", 161.660, 82.413], ["M9", 161.660, 84.413], ["M9", 161.660, 86.413],
    ["M9", 161.660, 88.413], ["M9", 161.660, 90.413], ["M9", 161.660, 92.413], ["M9", 161.660, 94.413],
    ["M9", 167.660, 80.413], ["M9", 167.660, 82.413], ["M9", 167.660, 84.413], ["M9", 167.660, 86.413],
    ["M9", 167.660, 88.413], ["M9", 167.660, 90.413], ["M9", 167.660, 92.413], ["M9", 167.660, 94.413],
    ["M9", 173.660, 80.413], ["M9", 173.660, 82.413], ["M9", 173.660, 84.413], ["M9", 173.660, 86.413],
    ["M9", 173.660, 88.413], ["M9", 173.660, 90.413], ["M9", 173.660, 92.413], ["M9", 173.660, 94.413],
    ["M9", 161.660, 130.363], ["M9", 161.660, 132.363], ["M9", 161.660, 134.363], ["M9", 161.660, 136.363],
    ["M9", 161.660, 138.363], ["M9", 161.660, 140.363], ["M9", 161.660, 142.363], ["M9", 161.660, 144.363],
    ["M9", 167.660, 130.363], ["M9", 167.660, 132.363], ["M9", 167.660, 134.363], ["M9", 167.660, 136.363],
    ["M9", 167.660, 138.363], ["M9", 167.660, 140.363], ["M9", 167.660, 142.363], ["M9", 167.660, 144.363],
    ["M9", 173.660, 130.363], ["M9", 173.660, 132.363], ["M9", 173.660, 134.363], ["M9", 173.660, 136.363],
    ["M9", 173.660, 138.363], ["M9", 173.660, 140.363], ["M9", 173.660, 142.363], ["M9", 173.660, 144.363],
    ["M9", 161.660, 180.312], ["M9", 161.660, 182.312], ["M9", 161.660, 184.312], ["M9", 161.660, 186.312],
    ["M9", 161.660, 188.312], ["M9", 161.660, 190.312], ["M9", 161.660, 192.312], ["M9", 161.660, 194.312],
    ["M9", 167.660, 180.312], ["M9", 167.660, 182.312], ["M9", 167.660, 184.312], ["M9", 167.660, 186.312],
    ["M9", 167.660, 188.312], ["M9", 167.660, 190.312], ["M9", 167.660, 192.312], ["M9", 167.660, 194.312],
    ["M9", 173.660, 180.312], ["M9", 173.660, 182.312], ["M9", 173.660, 184.312], ["M9", 173.660, 186.312],
    ["M9", 173.660, 188.312], ["M9", 173.660, 190.312], ["M9", 173.660, 192.312], ["M9", 173.660, 194.312],
    ["M9", 209.660, 30.463], ["M9", 209.660, 32.463], ["M9", 209.660, 34.463], ["M9", 209.660, 36.463],
    ["M9", 209.660, 38.463], ["M9", 209.660, 40.463], ["M9", 209.660, 42.463], ["M9", 209.660, 44.463],
    ["M9", 215.660, 30.463], ["M9", 215.660, 32.463], ["M9", 215.660, 34.463], ["M9", 215.660, 36.463],
    ["M9", 215.660, 38.463], ["M9", 215.660, 40.463], ["M9", 215.660, 42.463], ["M9", 215.660, 44.463],
    ["M9", 221.660, 30.463], ["M9", 221.660, 32.463], ["M9", 221.660, 34.463], ["M9", 221.660, 36.463],
    ["M9", 221.660, 38.463], ["M9", 221.660, 40.463], ["M9", 221.660, 42.463], ["M9", 221.660, 44.463],
    ["M9", 209.660, 80.413], ["M9", 209.660, 82.413], ["M9", 209.660, 84.413], ["M9", 209.660, 86.413],
    ["M9", 209.660, 88.413], ["M9", 209.660, 90.413], ["M9", 209.660, 92.413], ["M9", 209.660, 94.413],
    ["M9", 215.660, 80.413], ["M9", 215.660, 82.413], ["M9", 215.660, 84.413], ["M9", 215.660, 86.413],
    ["M9", 215.660, 88.413], ["M9", 215.660, 90.413], ["M9", 215.660, 92.413], ["M9", 215.660, 94.413],
    ["M9", 221.660, 80.413], ["M9", 221.660, 82.413], ["M9", 221.660, 84.413], ["M9", 221.660, 86.413],
    ["M9", 221.660, 88.413], ["M9", 221.660, 90.413], ["M9", 221.660, 92.413], ["M9", 221.660, 94.413],
    ["M9", 209.660, 130.363], ["M9", 209.660, 132.363], ["M9", 209.660, 134.363], ["M9", 209.660, 136.363],
    ["M9", 209.660, 138.363], ["M9", 209.660, 140.363], ["M9", 209.660, 142.363], ["M9", 209.660, 144.363],
    ["M9", 215.660, 130.363], ["M9", 215.660, 132.363], ["M9", 215.660, 134.363], ["M9", 215.660, 136.363],
    ["M9", 215.660, 138.363], ["M9", 215.660, 140.363], ["M9", 215.660, 142.363], ["M9", 215.660, 144.363],
    ["M9", 221.660, 130.363], ["M9", 221.660, 132.363], ["M9", 221.660, 134.363], ["M9", 221.660, 136.363],
    ["M9", 221.660, 138.363], ["M9", 221.660, 140.363], ["M9", 221.660, 142.363], ["M9", 221.660, 144.363],
    ["M9", 209.660, 180.312], ["M9", 209.660, 182.312], ["M9", 209.660, 184.312], ["M9", 209.660, 186.312],
    ["M9", 209.660, 188.312], ["M9", 209.660, 190.312], ["M9", 209.660, 192.312], ["M9", 209.660, 194.312],
    ["M9", 215.660, 180.312], ["M9", 215.660, 182.312], ["M9", 215.660, 184.312], ["M9", 215.660, 186.312],
    ["M9", 215.660, 188.312], ["M9", 215.660, 190.312], ["M9", 215.660, 192.312], ["M9", 215.660, 194.312],
    ["M9", 221.660, 180.312], ["M9", 221.660, 182.312], ["M9", 221.660, 184.312], ["M9", 221.660, 186.312],
    ["M9", 221.660, 188.312], ["M9", 221.660, 190.312], ["M9", 221.660, 192.312], ["M9", 221.660, 194.312],
    ["M9", 263.660, 30.463], ["M9", 263.660, 32.463], ["M9", 263.660, 34.463], ["M9", 263.660, 36.463],
    ["M9", 263.660, 38.463], ["M9", 263.660, 40.463], ["M9", 263.660, 42.463], ["M9", 263.660, 44.463],
    ["M9", 269.660, 30.463], ["M9", 269.660, 32.463], ["M9", 269.660, 34.463], ["M9", 269.660, 36.463],
    ["M9", 269.660, 38.463], ["M9", 269.660, 40.463], ["M9", 269.660, 42.463], ["M9", 269.660, 44.463],
    ["M9", 263.660, 80.413], ["M9", 263.660, 82.413], ["M9", 263.660, 84.413], ["M9", 263.660, 86.413],
    ["M9", 263.660, 88.413], ["M9", 263.660, 90.413], ["M9", 263.660, 92.413], ["M9", 263.660, 94.413],
    ["M9", 269.660, 80.413], ["M9", 269.660, 82.413], ["M9", 269.660, 84.413], ["M9", 269.660, 86.413],
    ["M9", 269.660, 88.413], ["M9", 269.660, 90.413], ["M9", 269.660, 92.413], ["M9", 269.660, 94.413],
    ["M9", 263.660, 130.363], ["M9", 263.660, 132.363], ["M9", 263.660, 134.363], ["M9", 263.660, 136.363],
    ["M9", 263.660, 138.363], ["M9", 263.660, 140.363], ["M9", 263.660, 142.363], ["M9", 263.660, 144.363],
    ["M9", 269.660, 130.363], ["M9", 269.660, 132.363], ["M9", 269.660, 134.363], ["M9", 269.660, 136.363],
    ["M9", 269.660, 138.363], ["M9", 269.660, 140.363], ["M9", 269.660, 142.363], ["M9", 269.660, 144.363],
    ["M9", 263.660, 180.312], ["M9", 263.660, 182.312], ["M9", 263.660, 184.312], ["M9", 263.660, 186.312],
    ["M9", 263.660, 188.312], ["M9", 263.660, 190.312], ["M9", 263.660, 192.312], ["M9", 263.660, 194.312],
    ["M9", 269.660, 180.312], ["M9", 269.660, 182.312], ["M9", 269.660, 184.312], ["M9", 269.660, 186.312],
    ["M9", 269.660, 188.312], ["M9", 269.660, 190.312], ["M9", 269.660, 192.312], ["M9", 269.660, 194.312],
]
sources.VSS = [
    ["M9", 8.660, 5.488], ["M9", 8.660, 7.488], ["M9", 8.660, 9.488], ["M9", 8.660, 11.488],
    ["M9", 8.660, 13.488], ["M9", 8.660, 15.488], ["M9", 8.660, 17.488], ["M9", 8.660, 19.488],
    ["M9", 14.660, 5.488], ["M9", 14.660, 7.488], ["M9", 14.660, 9.488], ["M9", 14.660, 11.488],
    ["M9", 14.660, 13.488], ["M9", 14.660, 15.488], ["M9", 14.660, 17.488], ["M9", 14.660, 19.488],
    ["M9", 20.660, 5.488], ["M9", 20.660, 7.488], ["M9", 20.660, 9.488], ["M9", 20.660, 11.488],
    ["M9", 20.660, 13.488], ["M9", 20.660, 15.488], ["M9", 20.660, 17.488], ["M9", 20.660, 19.488],
    ["M9", 8.660, 55.438], ["M9", 8.660, 57.438], ["M9", 8.660, 59.438], ["M9", 8.660, 61.438],
    ["M9", 8.660, 63.438], ["M9", 8.660, 65.438], ["M9", 8.660, 67.438], ["M9", 8.660, 69.438],
    ["M9", 14.660, 55.438], ["M9", 14.660, 57.438], ["M9", 14.660, 59.438], ["M9", 14.660, 61.438],
    ["M9", 14.660, 63.438], ["M9", 14.660, 65.438], ["M9", 14.660, 67.438], ["M9", 14.660, 69.438],
    ["M9", 20.660, 55.438], ["M9", 20.660, 57.438], ["M9", 20.660, 59.438], ["M9", 20.660, 61.438],
    ["M9", 20.660, 63.438], ["M9", 20.660, 65.438], ["M9", 20.660, 67.438], ["M9", 20.660, 69.438],
    ["M9", 8.660, 105.388], ["M9", 8.660, 107.388], ["M9", 8.660, 109.388], ["M9", 8.660, 111.388],
    ["M9", 8.660, 113.388], ["M9", 8.660, 115.388], ["M9", 8.660, 117.388], ["M9", 8.660, 119.388],
    ["M9", 14.660, 105.388], ["M9", 14.660, 107.388], ["M9", 14.660, 109.388], ["M9", 14.660, 111.388],
    ["M9", 14.660, 113.388], ["M9", 14.660, 115.388], ["M9", 14.660, 117.388], ["M9", 14.660, 119.388],
    ["M9", 20.660, 105.388], ["M9", 20.660, 107.388], ["M9", 20.660, 109.388], ["M9", 20.660, 111.388],
    ["M9", 20.660, 113.388], ["M9", 20.660, 115.388], ["M9", 20.660, 117.388], ["M9", 20.660, 119.388],
    ["M9", 8.660, 155.338], ["M9", 8.660, 157.338], ["M9", 8.660, 159.338], ["M9", 8.660, 161.338],
    ["M9", 8.660, 163.338], ["M9", 8.660, 165.338], ["M9", 8.660, 167.338], ["M9", 8.660, 169.338],
    ["M9", 14.660, 155.338], ["M9", 14.660, 157.338], ["M9", 14.660, 159.338], ["M9", 14.660, 161.338],
    ["M9", 14.660, 163.338], ["M9", 14.660, 165.338], ["M9", 14.660, 167.338], ["M9", 14.660, 169.338],
    ["M9", 20.660, 155.338], ["M9", 20.660, 157.338], ["M9", 20.660, 159.338], ["M9", 20.660, 161.338],
    ["M9", 20.660, 163.338], ["M9", 20.660, 165.338], ["M9", 20.660, 167.338], ["M9", 20.660, 169.338],
    ["M9", 62.660, 5.488], ["M9", 62.660, 7.488], ["M9", 62.660, 9.488], ["M9", 62.660, 11.488],
    ["M9", 62.660, 13.488], ["M9", 62.660, 15.488], ["M9", 62.660, 17.488], ["M9", 62.660, 19.488],
    ["M9", 68.660, 5.488], ["M9", 68.660, 7.488], ["M9", 68.660, 9.488], ["M9", 68.660, 11.488],
    ["M9", 68.660, 13.488], ["M9", 68.660, 15.488], ["M9", 68.660, 17.488], ["M9", 68.660, 19.488],
    ["M9", 62.660, 55.438], ["M9", 62.660, 57.438], ["M9", 62.660, 59.438], ["M9", 62.660, 61.438],
    ["M9", 62.660, 63.438], ["M9", 62.660, 65.438], ["M9", 62.660, 67.438], ["M9", 62.660, 69.438],
    ["M9", 68.660, 55.438], ["M9", 68.660, 57.438], ["M9", 68.660, 59.438], ["M9", 68.660, 61.438],
    ["M9", 68.660, 63.438], ["M9", 68.660, 65.438], ["M9", 68.660, 67.438], ["M9", 68.660, 69.438],
    ["M9", 62.660, 105.388], ["M9", 62.660, 107.388], ["M9", 62.660, 109.388], ["M9", 62.660, 111.388],
    ["M9", 62.660, 113.388], ["M9", 62.660, 115.388], ["M9", 62.660, 117.388], ["M9", 62.660, 119.388],
    ["M9", 68.660, 105.388], ["M9", 68.660, 107.388], ["M9", 68.660, 109.388], ["M9", 68.660, 111.388],
    ["M9", 68.660, 113.388], ["M9", 68.660, 115.388], ["M9", 68.660, 117.388], ["M9", 68.660, 119.388],
    ["M9", 62.660, 155.338], ["M9", 62.660, 157.338], ["M9", 62.660, 159.338], ["M9", 62.660, 161.338],
    ["M9", 62.660, 163.338], ["M9", 62.660, 165.338], ["M9", 62.660, 167.338], ["M9", 62.660, 169.338],
    ["M9", 68.660, 155.338], ["M9", 68.660, 157.338], ["M9", 68.660, 159.338], ["M9", 68.660, 161.338],
    ["M9", 68.660, 163.338], ["M9", 68.660, 165.338], ["M9", 68.660, 167.338], ["M9", 68.660, 169.338],
    ["M9", 110.660, 5.488], ["M9", 110.660, 7.488], ["M9", 110.660, 9.488], ["M9", 110.660, 11.488],
    ["M9", 110.660, 13.488], ["M9", 110.660, 15.488], ["M9", 110.660, 17.488], ["M9", 110.660, 19.488],
    ["M9", 116.660, 5.488], ["M9", 116.660, 7.488], ["M9", 116.660, 9.488], ["M9", 116.660, 11.488],
    ["M9", 116.660, 13.488], ["M9", 116.660, 15.488], ["M9", 116.660, 17.488], ["M9", 116.660, 19.488],
    ["M9", 122.660, 5.488], ["M9", 122.660, 7.488], ["M9", 122.660, 9.488], ["M9", 122.660, 11.488],
    ["M9", 122.660, 13.488], ["M9", 122.660, 15.488], ["M9", 122.660, 17.488], ["M9", 122.660, 19.488],
    ["M9", 110.660, 55.438], ["M9", 110.660, 57.438], ["M9", 110.660, 59.438], ["M9", 110.660, 61.438],
    ["M9", 110.660, 63.438], ["M9", 110.660, 65.438], ["M9", 110.660, 67.438], ["M9", 110.660, 69.438],
    ["M9", 116.660, 55.438], ["M9", 116.660, 57.438], ["M9", 116.660, 59.438], ["M9", 116.660, 61.438],
    ["M9", 116.660, 63.438], ["M9", 116.660, 65.438], ["M9", 116.660, 67.438], ["M9", 116.660, 69.438],
    ["M9", 122.660, 55.438], ["M9", 122.660, 57.438], ["M9", 122.660, 59.438], ["M9", 122.660, 61.438],
    ["M9", 122.660, 63.438], ["M9", 122.660, 65.438], ["M9", 122.660, 67.438], ["M9", 122.660, 69.438],
    ["M9", 110.660, 105.388], ["M9", 110.660, 107.388], ["M9", 110.660, 109.388], ["M9", 110.660, 111.388],
    ["M9", 110.660, 113.388], ["M9", 110.660, 115.388], ["M9", 110.660, 117.388], ["M9", 110.660, 119.388],
    ["M9", 116.660, 105.388], ["M9", 116.660, 107.388], ["M9", 116.660, 109.388], ["M9", 116.660, 111.388],
    ["M9", 116.660, 113.388], ["M9", 116.660, 115.388], ["M9", 116.660, 117.388], ["M9", 116.660, 119.388],
    ["M9", 122.660, 105.388], ["M9", 122.660, 107.388], ["M9", 122.660, 109.388], ["M9", 122.660, 111.388],
    ["M9", 122.660, 113.388], ["M9", 122.660, 115.388], ["M9", 122.660, 117.388], ["M9", 122.660, 119.388],
    ["M9", 110.660, 155.338], ["M9", 110.660, 157.338], ["M9", 110.660, 159.338], ["M9", 110.660, 161.338],
    ["M9", 110.660, 163.338], ["M9", 110.660, 165.338], ["M9", 110.660, 167.338], ["M9", 110.660, 169.338],
    ["M9", 116.660, 155.338], ["M9", 116.660, 157.338], ["M9", 116.660, 159.338], ["M9", 116.660, 161.338],
    ["M9", 116.660, 163.338], ["M9", 116.660, 165.338], ["M9", 116.660, 167.338], ["M9", 116.660, 169.338],
    ["M9", 122.660, 155.338], ["M9", 122.660, 157.338], ["M9", 122.660, 159.338], ["M9", 122.660, 161.338],
    ["M9", 122.660, 163.338], ["M9", 122.660, 165.338], ["M9", 122.660, 167.338], ["M9", 122.660, 169.338],
    ["M9", 158.660, 5.488], ["M9", 158.660, 7.488], ["M9", 158.660, 9.488], ["M9", 158.660, 11.488],
    ["M9", 158.660, 13.488], ["M9", 158.660, 15.488], ["M9", 158.660, 17.488], ["M9", 158.660, 19.488],
    ["M9", 164.660, 5.488], ["M9", 164.660, 7.488], ["M9", 164.660, 9.488], ["M9", 164.660, 11.488],
    ["M9", 164.660, 13.488], ["M9", 164.660, 15.488], ["M9", 164.660, 17.488], ["M9", 164.660, 19.488],
    ["M9", 170.660, 5.488], ["M9", 170.660, 7.488], ["M9", 170.660, 9.488], ["M9", 170.660, 11.488],
    ["M9", 170.660, 13.488], ["M9", 170.660, 15.488], ["M9", 170.660, 17.488], ["M9", 170.660, 19.488],
    ["M9", 158.660, 55.438], ["M9", 158.660, 57.438], ["M9", 158.660, 59.438], ["M9", 158.660, 61.438],
    ["M9", 158.660, 63.438], ["M9", 158.660, 65.438], ["M9", 158.660, 67.438], ["M9", 158.660, 69.438],
    ["M9", 164.660, 55.438], ["M9", 164.660, 57.438], ["M9", 164.660, 59.438], ["M9", 164.660, 61.438],
    ["M9", 164.660, 63.438], ["M9", 164.660, 65.438], ["M9", 164.660, 67.438], ["M9", 164.660, 69.438],
    ["M9", 170.660, 55.438], ["M9", 170.660, 57.438], ["M9", 170.660, 59.438], ["M9", 170.660, 61.438],
    ["M9", 170.660, 63.438], ["M9", 170.660, 65.438], ["M9", 170.660, 67.438], ["M9", 170.660, 69.438],
    ["M9", 158.660, 105.388], ["M9", 158.660, 107.388], ["M9", 158.660, 109.388], ["M9", 158.660, 111.388],
    ["M9", 158.660, 113.388], ["M9", 158.660, 115.388], ["M9", 158.660, 117.388], ["M9", 158.660, 119.388],
    ["M9", 164.660, 105.388], ["M9", 164.660, 107.388], ["M9", 164.660, 109.388], ["M9", 164.660, 111.388],
    ["M9", 164.660, 113.388], ["M9", 164.660, 115.388], ["M9", 164.660, 117.388], ["M9", 164.660, 119.388],
    ["M9", 170.660, 105.388], ["M9", 170.660, 107.388], ["M9", 170.660, 109.388], ["M9", 170.660, 111.388],
    ["M9", 170.660, 113.388], ["M9", 170.660, 115.388], ["M9", 170.660, 117.388], ["M9", 170.660, 119.388],
    ["M9", 158.660, 155.338], ["M9", 158.660, 157.338], ["M9", 158.660, 159.338], ["M9", 158.660, 161.338],
    ["M9", 158.660, 163.338], ["M9", 158.660, 165.338], ["M9", 158.660, 167.338], ["M9", 158.660, 169.338],
    ["M9", 164.660, 155.338], ["M9", 164.660, 157.338], ["M9", 164.660, 159.338], ["M9", 164.660, 161.338],
    ["M9", 164.660, 163.338], ["M9", 164.660, 165.338], ["M9", 164.660, 167.338], ["M9", 164.660, 169.338],
    ["M9", 170.660, 155.338], ["M9", 170.660, 157.338], ["M9", 170.660, 159.338], ["M9", 170.660, 161.338],
    ["M9", 170.660, 163.338], ["M9", 170.660, 165.338], ["M9", 170.660, 167.338], ["M9", 170.660, 169.338],
    ["M9", 212.660, 5.488], ["M9", 212.660, 7.488], ["M9", 212.660, 9.488], ["M9", 212.660, 11.488],
    ["M9", 212.660, 13.488], ["M9", 212.660, 15.488], ["M9", 212.660, 17.488], ["M9", 212.660, 19.488],
    ["M9", 218.660, 5.488], ["M9", 218.660, 7.488], ["M9", 218.660, 9.488], ["M9", 218.660, 11.488],
    ["M9", 218.660, 13.488], ["M9", 218.660, 15.488], ["M9", 218.660, 17.488], ["M9", 218.660, 19.488],
    ["M9", 212.660, 55.438], ["M9", 212.660, 57.438], ["M9", 212.660, 59.438], ["M9", 212.660, 61.438],
    ["M9", 212.660, 63.438], ["M9", 212.660, 65.438], ["M9", 212.660, 67.438], ["M9", 212.660, 69.438],
    ["M9", 218.660, 55.438], ["M9", 218.660, 57.438], ["M9", 218.660, 59.438], ["M9", 218.660, 61.438],
    ["M9", 218.660, 63.438], ["M9", 218.660, 65.438], ["M9", 218.660, 67.438], ["M9", 218.660, 69.438],
    ["M9", 212.660, 105.388], ["M9", 212.660, 107.388], ["M9", 212.660, 109.388], ["M9", 212.660, 111.388],
    ["M9", 212.660, 113.388], ["M9", 212.660, 115.388], ["M9", 212.660, 117.388], ["M9", 212.660, 119.388],
    ["M9", 218.660, 105.388], ["M9", 218.660, 107.388], ["M9", 218.660, 109.388], ["M9", 218.660, 111.388],
    ["M9", 218.660, 113.388], ["M9", 218.660, 115.388], ["M9", 218.660, 117.388], ["M9", 218.660, 119.388],
    ["M9", 212.660, 155.338], ["M9", 212.660, 157.338], ["M9", 212.660, 159.338], ["M9", 212.660, 161.338],
    ["M9", 212.660, 163.338], ["M9", 212.660, 165.338], ["M9", 212.660, 167.338], ["M9", 212.660, 169.338],
    ["M9", 218.660, 155.338], ["M9", 218.660, 157.338], ["M9", 218.660, 159.338], ["M9", 218.660, 161.338],
    ["M9", 218.660, 163.338], ["M9", 218.660, 165.338], ["M9", 218.660, 167.338], ["M9", 218.660, 169.338],
    ["M9", 260.660, 5.488], ["M9", 260.660, 7.488], ["M9", 260.660, 9.488], ["M9", 260.660, 11.488],
    ["M9", 260.660, 13.488], ["M9", 260.660, 15.488], ["M9", 260.660, 17.488], ["M9", 260.660, 19.488],
    ["M9", 266.660, 5.488], ["M9", 266.660, 7.488], ["M9", 266.660, 9.488], ["M9", 266.660, 11.488],
    ["M9", 266.660, 13.488], ["M9", 266.660, 15.488], ["M9", 266.660, 17.488], ["M9", 266.660, 19.488],
    ["M9", 272.660, 5.488], ["M9", 272.660, 7.488], ["M9", 272.660, 9.488], ["M9", 272.660, 11.488],
    ["M9", 272.660, 13.488], ["M9", 272.660, 15.488], ["M9", 272.660, 17.488], ["M9", 272.660, 19.488],
    ["M9", 260.660, 55.438], ["M9", 260.660, 57.438], ["M9", 260.660, 59.438], ["M9", 260.660, 61.438],
    ["M9", 260.660, 63.438], ["M9", 260.660, 65.438], ["M9", 260.660, 67.438], ["M9", 260.660, 69.438],
    ["M9", 266.660, 55.438], ["M9", 266.660, 57.438], ["M9", 266.660, 59.438], ["M9", 266.660, 61.438],
    ["M9", 266.660, 63.438], ["M9", 266.660, 65.438], ["M9", 266.660, 67.438], ["M9", 266.660, 69.438],
    ["M9", 272.660, 55.438], ["M9", 272.660, 57.438], ["M9", 272.660, 59.438], ["M9", 272.660, 61.438],
    ["M9", 272.660, 63.438], ["M9", 272.660, 65.438], ["M9", 272.660, 67.438], ["M9", 272.660, 69.438],
    ["M9", 260.660, 105.388], ["M9", 260.660, 107.388], ["M9", 260.660, 109.388], ["M9", 260.660, 111.388],
    ["M9", 260.660, 113.388], ["M9", 260.660, 115.388], ["M9", 260.660, 117.388], ["M9", 260.660, 119.388],
    ["M9", 266.660, 105.388], ["M9", 266.660, 107.388], ["M9", 266.660, 109.388], ["M9", 266.660, 111.388],
    ["M9", 266.660, 113.388], ["M9", 266.660, 115.388], ["M9", 266.660, 117.388], ["M9", 266.660, 119.388],
    ["M9", 272.660, 105.388], ["M9", 272.660, 107.388], ["M9", 272.660, 109.388], ["M9", 272.660, 111.388],
    ["M9", 272.660, 113.388], ["M9", 272.660, 115.388], ["M9", 272.660, 117.388], ["M9", 272.660, 119.388],
    ["M9", 260.660, 155.338], ["M9", 260.660, 157.338], ["M9", 260.660, 159.338], ["M9", 260.660, 161.338],
    ["M9", 260.660, 163.338], ["M9", 260.660, 165.338], ["M9", 260.660, 167.338], ["M9", 260.660, 169.338],
    ["M9", 266.660, 155.338], ["M9", 266.660, 157.338], ["M9", 266.660, 159.338], ["M9", 266.660, 161.338],
    ["M9", 266.660, 163.338], ["M9", 266.660, 165.338], ["M9", 266.660, 167.338], ["M9", 266.660, 169.338],
    ["M9", 272.660, 155.338], ["M9", 272.660, 157.338], ["M9", 272.660, 159.338], ["M9", 272.660, 161.338],
    ["M9", 272.660, 163.338], ["M9", 272.660, 165.338], ["M9", 272.660, 167.338], ["M9", 272.660, 169.338],
]
