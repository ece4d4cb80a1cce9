include = "signoff/ldec_tile.limits.toml"
design = "designs/ldec_tile.json"

# A trial build is judged with -D tile_build=FOLDER.
[vars]
tile_build = "build/ldec_tile"

[files]
synth = "$tile_build/synth/ldec_tile.v"
def = "$tile_build/final/ldec_tile.def"
gds = "$tile_build/final/ldec_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Tile port budgets: the top's spine flop drives every input from beside the
# tile, and res_ready pops the result queue in the same cycle inside the tile.
[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/ldec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_tile_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no tile register holds write-data bits 15 to 4: CTRL takes bit 0 and bits 31 to 16, FLAGS bits 3 to 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the tile's reset passes its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# Each SRAM enters power and IR at no less than the specification's estimate at 1.0 GHz, 6.86 mW
# for a 256x128 and 3.43 mW for a 256x64. The SRAM clocks are gated, so the Liberty part follows the
# accesses (1.39 to 1.46 mW a bank and 0.36 mW for the log on the workload), and these fixed parts
# cover the rest (check-sram-power).
[power]
macro_mw.fakeram_256x128 = 5.55
macro_mw.fakeram_256x64 = 3.10
