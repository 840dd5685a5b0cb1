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
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change adds logic, so netlist and logic differ by design; the new clock gate and its 16 flip-flops become sinks of the clk tree, so clock_tree differs; base_layers cannot hold, since the new cells need places and wires in the base layers"

# The patched synthesis gives the change 86 cells in the new registers' cones and 46 gates extend the read data,
# the responses and the decodes: 132, with room for about two hold buffers on each of the change's 34 register
# inputs (16 new, 16 read data, two responses), which the released stage's 12 ps hold target may need.
[[goal]]
figure = "cells_added"
max = 200

# about 185 nets: the outputs of those 132 cells and about 53 released nets that gain or lose a pin (taps on 30
# register outputs and the buffered eq_valid, 18 extended register inputs, scan enable, the clk leaf and the spliced
# shift input); the bound leaves as many again for hold buffers and for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "cells_removed"
max = 0
