# synthesis of the 1.2 GHz grade, with its own constraints
SYNTHESIS_G1200 = gatesyn tools/synth_g1200.tcl
