include = ["signoff/vbs_top.limits.toml", "signoff/vbs_top_power.toml"]
design = "designs/vbs_top.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
tile = "build/vbs_tile"
top = "build/vbs_top"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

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
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en only with both clocks stopped, at least one shift period after the last rising edge and one before the next, and the shift constraints bound its paths to one shift period (Hallein-VBS integration notes, Scan)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "both resets are asserted asynchronously outside the block and reach only two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the stitching of the top flops follow synthesis; the RTL links the tile chains to scan_in[15:0] and scan_out[15:0] and ties scan_out[19:16] low"


[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite transfer ends with an OKAY response, unmapped and read-only addresses included (interface specification, Register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored (interface specification, Register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable field reaches above bit 19 (A_MAX is the widest, 20 bits), so the upper write data and the strobe of byte 3 have no register behind them"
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

# hold arm of the pass registers
[[coverage.exclude]]
module = "vbs_feeder"
text = ["end else if (valid_q) begin"]
reason = "pass_clk runs only while req_q, read_ce_q or the reset is high, and read_ce_q is high only together with prime_q or valid_q, so the registers are never clocked with all three low unless scan_en opens the gate, which in the netlist shifts the scan chains instead"
