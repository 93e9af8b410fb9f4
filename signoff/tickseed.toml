# Tickseed-MPF sign-off configuration for the flat block
include = ["signoff/tickseed.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4
# reg_clk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/results/asap7/tickseed/base/1_2_yosys.v"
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

# design.json's bench holds the twelve runs that sign-off allows, so further runs of the same
# testbench stand here.
[[extra_bench]]
top = "tickseed_tb"
files = ["tb/tks_tb.sv"]
inc = ["tb"]
plusargs = ["+test=queue_contention", "+test=reset_in_command", "+test=flapping_timeouts", "+test=one_side_rate"]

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

# The scan stage puts one lockup latch where chain 1 leaves the reg_clk flops for clk.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the reg_clk and clk parts of a scan chain"

# The register file answers OKAY (00) or SLVERR (10), so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file never answers EXOKAY or DECERR"

# The register file ignores WSTRB, the protection bits and the byte address bits.
[[allow]]
what = "unread_input"
names = ["axi_wstrb", "axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register access is a whole 32-bit word, and protection is not checked"

# Both resets assert asynchronously and release through their synchronizers. In shift
# mode the resets bypass the synchronizers, and only the chains are searched there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage"]
modes = ["func", "bist"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.sync_stage"]
modes = ["func", "bist"]
reason = "register reset synchronizer"
