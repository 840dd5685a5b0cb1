# release 1.3: the 1.2 GHz grade, release 1.2's function laid out anew for clk at 833 ps and axi_clk at 1,666 ps
include = "signoff/shawville_cpe_g1200.limits.toml"
name = "shawville_cpe_g1200"
design = "eco/shawville_cpe-g1200.json"

# axi_clk is divided from clk outside the block, with its edges on every other clk edge, and both are timed together
related_clocks = [["axi_clk", "clk"]]

[vars]
layout = "build/flow/results/asap7/shawville_cpe/g1200_eco"

[files]
synth = "build/g1200/synth/shawville_cpe.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, and address bits 1 and 0 are ignored"

# The grade takes release 1.2's slot at the top, so its ports, pin shapes, pin order and outline are release 1.2's.
[frozen]
start = "build/flow/results/asap7/shawville_cpe/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is synthesized anew for 833 ps, so netlist and logic differ in sizes, structure and register names; placement, clock_tree and base_layers differ because the cells are placed, the trees built and the nets routed anew on release 1.0's floorplan"
