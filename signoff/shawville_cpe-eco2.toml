# release 1.2: each SRAM clock gated by its own access, added as a power change on release 1.1's routed layout
include = "signoff/shawville_cpe.limits.toml"
name = "shawville_cpe-eco2"
design = "eco/shawville_cpe-eco2.json"

# axi_clk is divided from clk outside the block, with its edges on every other clk edge, and both are timed together
related_clocks = [["axi_clk", "clk"]]

[vars]
layout = "build/flow/results/asap7/shawville_cpe/eco2"

[files]
synth = "build/eco2/synth/shawville_cpe.v"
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

# release 1.1's routed layout is the start; only the gates, their nets and the re-tapped clock inputs are new
[frozen]
start = "build/flow/results/asap7/shawville_cpe/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "eight clock gates are added, so the netlist differs; logic allows no new gate at a macro's clock pin, which each SRAM now has; the gates join the clk tree and the two channel buffers of the SRAM clocks take their input from other tree nets, so clock_tree differs; base_layers cannot hold, since the gates need places and wires in the base layers"

# Eight gates, one for each SRAM, and room for two hold buffers on each gate's enable, the only new register
# input of the change. The SRAM inputs get no hold buffer.
[[goal]]
figure = "cells_added"
max = 24

# 30 nets: the eight gated clock nets, the eight access nets and up to eight scan enable nets that gain a gate
# pin, the two channel nets whose loads become the gates, and the two tree nets that the channel buffers leave and
# the two that they join; the bound leaves as many again for hold buffers and for neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

# the target of release 1.2 on the same workload, with sign-off's fixed 5 mW for each SRAM counted in
[[goal]]
figure = "power_mw"
max = 70
