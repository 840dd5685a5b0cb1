# synthesis, layout, simulation and equivalence tools of this project

SYNTHESIS = gatesyn tools/synth.tcl
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_SHELL = laypnr -exit -no_init -threads 8

# equivalence of the placed netlist (or another one), in functional mode, against the RTL
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBRARIES = $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram7_256x256.lib

# the checker refuses a path through a link and inputs beside its job, so it runs in the real build folder
EQUIVALENCE_DIR = $(shell mkdir -p build/flow && realpath build/flow)/equivalence

.PHONY: equivalence equivalence-final
EQUIVALENCE_NETLIST ?= $(RESULTS)/3_place_functional.v
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top shawville_cpe $(addprefix --lib ,$(CELL_LIBRARIES)) --remove-port scan_out -G LANES=$(LANES) \
		-f $(SYNTH_DIR)/files.f -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/findings.txt
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/st
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	sed "s|@LIBRARIES@|$(foreach lib,$(CELL_LIBRARIES),'$(lib)',)|; s|,]|]|" tools/eqcheck/shawville_cpe.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml

# laypnr's tree builder trades skew for slack unless it is bounded. With RVT buffers the clk tree took 460 ps at
# SS and the derates on it failed hold at some 3,000 registers; LVT buffers take it to about 310 ps.
export CTS_ARGS = -max_skew 10 -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# the routed netlist, after the final stage
# The netlists are written into a folder of their own, since the final stage's 6_final.v is what make handoff copies.
EQUIVALENCE_FINAL_NETLISTS ?= $(PROJECT_DIR)/build/flow/equivalence-final-netlists
EQUIVALENCE_FINAL_DIR ?= equivalence-final
equivalence-final:
	mkdir -p $(EQUIVALENCE_FINAL_NETLISTS)
	VIEW_ODB=$(FINAL)/6_final.odb VIEW_STEM=$(EQUIVALENCE_FINAL_NETLISTS)/6_final VIEW_KEEP_DEF=1 VIEW_NETLIST=1 \
		$(LAYOUT_SHELL) flow/write_views.tcl > $(EQUIVALENCE_FINAL_NETLISTS)/6_final.views.log 2>&1
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence EQUIVALENCE_NETLIST=$(EQUIVALENCE_FINAL_NETLISTS)/6_final_functional.v \
		EQUIVALENCE_DIR=$(shell mkdir -p build/flow && realpath build/flow)/$(EQUIVALENCE_FINAL_DIR)
