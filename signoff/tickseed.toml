# Tickseed-MPF sign-off configuration for the flat block
include = ["signoff/tickseed.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4
# reg_clk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/tickseed.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = "tb/macros/fakeram_256x128.v"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = "tb/macros/fakeram_256x64.v"

# The committed bump feed equals one generated afresh from the power grid.
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/pnr/bumps.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
