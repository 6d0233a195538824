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
