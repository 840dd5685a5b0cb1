# release 1.1: the input stall counter, added as a functional change on the released layout
include = "signoff/shawville_cpe.limits.toml"
name = "shawville_cpe-eco1"
design = "eco/shawville_cpe-eco1.json"

# axi_clk is divided from clk outside the block, with its edges on every other clk edge, and both are timed together
related_clocks = [["axi_clk", "clk"]]

[vars]
layout = "build/flow/results/asap7/shawville_cpe/eco1"

[files]
synth = "build/eco1/synth/shawville_cpe.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# the released routed layout is the start; only the change's cells and nets are new
[frozen]
start = "build/flow/results/asap7/shawville_cpe/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the change adds cells and routes their nets; netlist, logic and clock_tree change by design, and base_layers cannot hold since new cells need placement and wires"
