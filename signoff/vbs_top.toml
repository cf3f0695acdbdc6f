include = ["signoff/vbs_top.limits.toml", "signoff/vbs_top_power.toml"]
design = "designs/vbs_top.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
tile = "build/vbs_tile"

[files]
synth = "build/vbs_top/1_synth.v"
odb = "build/vbs_top/6_final.odb"
gds = "build/vbs_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbs_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vbs_tile"
lef = "$tile/abstract/vbs_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/abstract/vbs_tile_SS.lib", typical = "$tile/abstract/vbs_tile_TT.lib", fast = "$tile/abstract/vbs_tile_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "both resets are asserted asynchronously outside the block and reach only two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and chain stitching follow synthesis; the ports stand in the RTL with the outputs tied low"
