# Release 1.1: the sample-flush and configuration-hold fixes as a functional
# ECO of release 1.0's routed top, then that top on the ECO partition's views

R11_SYNTH_HOME = $(CURDIR)/build/r11/synth
R11_TOP_RESULTS = $(CURDIR)/build/r11/top
R11_ECO_TOP_RESULTS = $(CURDIR)/build/r11_eco/top
# The detailed router's result depends on its thread count.
R11_TOP_CORES = 8

# the top's sources as in flow/top/config.mk, taken from the patched copy
R11_TOP_VERILOG = $(R11_RTL)/common/kdet_pkg.sv \
	$(patsubst $(CURDIR)/rtl/%,$(R11_RTL)/%,$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv)))) \
	$(patsubst $(CURDIR)/rtl/%,$(R11_RTL)/%,$(sort $(wildcard $(CURDIR)/rtl/top/*.sv)))

R11_SYNTH = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(R11_SYNTH_HOME) \
	VERILOG_FILES="$(R11_TOP_VERILOG)" KDET_PART_VIEWS=$(PART_VIEWS)
R11_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(R11_TOP_RESULTS)/flow \
	RESULTS_DIR=$(R11_TOP_RESULTS) KDET_PART_VIEWS=$(PART_VIEWS)
R11_ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(R11_ECO_TOP_RESULTS)/flow \
	RESULTS_DIR=$(R11_ECO_TOP_RESULTS) KDET_PART_VIEWS=$(ECO_PART_VIEWS)

.PHONY: r11-synth r11-top r11-eco-top r11

r11: r11-synth r11-top r11-eco-top

# synthesis of the patched RTL, which sign-off's equivalence check compares
# with the ECO's netlist, and which names the new registers
r11-synth: r11-rtl part-views
	$(R11_SYNTH) synth

# the ECO on the released top's routed database
R11_SYNTH_NETLIST = $(R11_SYNTH_HOME)/results/asap7/kdet_top/base/1_2_yosys.v
R11_TOP_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/1_2_yosys.v $(R11_SYNTH_NETLIST) flow/eco/r11_eco.tcl \
	flow/eco/open_base.tcl flow/eco/eco_common.tcl flow/top/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_top.sdc

r11-top: $(R11_TOP_RESULTS)/6_final.gds

$(R11_TOP_RESULTS)/inputs.sha256: top-final r11-synth eco-stamp-force
	$(call eco_stamp,$(R11_TOP_INPUTS))

# The script writes its results before it judges them, so a failed run's
# database is deleted, or make would take it as current.
$(R11_TOP_RESULTS)/6_final.odb: $(R11_TOP_RESULTS)/inputs.sha256
	$(R11_TOP_FLOW) NUM_CORES=$(R11_TOP_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/r11_eco.tcl RUN_LOG_NAME_STEM=r11_eco \
		KDET_ECO_BASE=$(TOP_RESULTS) KDET_ECO_SYNTH_BASE=$(TOP_RESULTS)/1_2_yosys.v KDET_ECO_SYNTH=$(R11_SYNTH_NETLIST) \
		|| { rm -f $@; exit 1; }

$(R11_TOP_RESULTS)/6_final.gds: $(R11_TOP_RESULTS)/6_final.odb
	$(R11_TOP_FLOW) do-gds

# release 1.1's top on the ECO partition's views, as eco-top did for 1.0
R11_ECO_TOP_INPUTS = $(R11_TOP_RESULTS)/6_final.odb $(R11_TOP_RESULTS)/6_final.spef flow/eco/top_eco.tcl \
	flow/eco/open_base.tcl $(addprefix $(ECO_PART_VIEWS)/kdet_part,.lef .gds _slow.lib _fast.lib) \
	flow/top/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_top.sdc

r11-eco-top: $(R11_ECO_TOP_RESULTS)/6_final.gds

$(R11_ECO_TOP_RESULTS)/inputs.sha256: $(ECO_PART_VIEWS)/kdet_part.lef $(R11_TOP_RESULTS)/6_final.gds eco-stamp-force
	$(call eco_stamp,$(R11_ECO_TOP_INPUTS))

$(R11_ECO_TOP_RESULTS)/6_final.odb: $(R11_ECO_TOP_RESULTS)/inputs.sha256
	cmp $(ECO_PART_VIEWS)/kdet_part.lef $(ECO_BASE_VIEWS)/kdet_part.lef
	$(R11_ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_eco.tcl RUN_LOG_NAME_STEM=top_eco \
		KDET_ECO_BASE=$(R11_TOP_RESULTS) || { rm -f $@; exit 1; }

$(R11_ECO_TOP_RESULTS)/6_final.gds: $(R11_ECO_TOP_RESULTS)/6_final.odb
	$(R11_ECO_TOP_FLOW) do-gds
