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

# cause 2, kept as a guard
[[coverage.exclude]]
module = "vbs_solver"
text = ["if (determinant_bad) begin"]
reason = "S_EE, S_iEE and S_iiEE depend on k alone, and for every k the solver's D is at least a quarter of S_EE S_iiEE (Hallein-VBS specification, Divergence and abort), so no histogram gives a D that is not positive"

# shift of 16 after a product
[[coverage.exclude]]
module = "vbs_float_mul"
text = ["if (product[31] != product[30]) begin", "2'd3: man_next = product[31:16];"]
reason = "bits 31 and 30 of a product of two normalized mantissas differ only for (-2^15) * (-2^15), and every product of the solver has one operand that is never negative (S_EE, S_iEE, S_iiEE, A or a reciprocal, and in the start guess M0c and kf, which are positive whenever it runs)"
