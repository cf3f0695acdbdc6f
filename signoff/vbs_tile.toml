include = "signoff/vbs_tile.limits.toml"
design = "designs/vbs_tile.json"

[files]
synth = "build/vbs_tile/1_synth.v"
odb = "build/vbs_tile/6_final.odb"
gds = "build/vbs_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbs_tile_shift.sdc"]

# every tile port has 60% of the period outside, which the top keeps to
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# scan shift, 50% of the period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and chain stitching follow synthesis; the ports stand in the RTL with the outputs tied low"
