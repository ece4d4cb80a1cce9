include = ["signoff/ldec_top.limits.toml", "flow/ldec_top/power_sources.toml"]
design = "designs/ldec_top.json"
patience = 4

# axi_clk comes from the same source as clk at half its rate, with rising
# edges aligned, so paths between them are timed as synchronous paths.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/ldec_top/synth/ldec_top.v"
def = "build/ldec_top/final/ldec_top.def"
gds = "build/ldec_top/final/ldec_top.gds"

[[macro]]
name = "ldec_tile"
lef = "build/ldec_tile/views/ldec_tile.lef"
gds = "build/ldec_tile/final/ldec_tile.gds"
lib = { slow = "build/ldec_tile/views/ldec_tile_SS.lib", typical = "build/ldec_tile/views/ldec_tile_TT.lib", fast = "build/ldec_tile/views/ldec_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rx_phy"
lef = "views/rx_phy/rx_phy.lef"
lib = { slow = "views/rx_phy/rx_phy_ss.lib", typical = "views/rx_phy/rx_phy_tt.lib", fast = "views/rx_phy/rx_phy_ff.lib" }
model = ["tb/rx_phy_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ldec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_top.sdc"]

# Port budgets in shift mode are the functional ones, and scan ports get a
# fifth of a functional cycle in func and half the shift period in shift.
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Each tile holds its own reset synchronizer, which the tile's own run
# checks, so the top passes rst_n to the tiles' pins as it is.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*"]
modes = ["func"]
reason = "each tile synchronizes rst_n with its own reset_sync, checked by the tile's sign-off run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each domain's reset passes its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy/lock*", "u_phy/lane_ok*"]
reason = "the PHY's lock and lane status are asynchronous and each passes a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-addressed, every writable top register field lies in bytes 0 and 1, and tile registers take whole words"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# The PHY's Liberty carries the 60 mW of its 875 MHz figure as leakage. The
# 1.0 GHz estimate is 68.6 mW, so the rest is added here.
[power]
macro_mw.rx_phy = 8.6
