# release 1.4: the tall derivative, release 1.2's function laid out anew in a slot of 219.726 x 274.050 um, with
# spare groups
include = "signoff/shawville_cpe_tall.limits.toml"
name = "shawville_cpe_tall"
design = "eco/shawville_cpe-tall.json"

# axi_clk is divided from clk outside the block, with its edges on every other clk edge, and both are timed together
related_clocks = [["axi_clk", "clk"]]

[vars]
layout = "build/flow/results/asap7/shawville_cpe/tall_eco"

[files]
synth = "build/tall/synth/shawville_cpe.v"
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

# The port names and the order of the pins along each edge are release 1.2's, which the top's slot keeps.
[frozen]
start = "build/flow/results/asap7/shawville_cpe/eco2/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative has an outline of its own, 219.726 x 274.050 um, so outline and the pin shapes and positions (pins) differ by design; it is synthesized anew and carries spare groups, so netlist and logic differ in sizes, structure, register names and the spare cells; placement, clock_tree and base_layers differ because the cells are placed, the trees built and the nets routed anew on a floorplan of its own"

# the target of release 1.2 on the same workload, with sign-off's fixed 5 mW for each SRAM counted in
[[goal]]
figure = "power_mw"
max = 70
