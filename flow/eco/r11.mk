# Release 1.1: the sample-flush fix of the dispatcher on the released top,
# with the base partition's views and with the ECO partition's

FLUSH_HOME = $(CURDIR)/build/flush
FLUSH_SYNTH_HOME = $(FLUSH_HOME)/synth
FLUSH_TOP_RESULTS = $(FLUSH_HOME)/top
FLUSH_ECO_TOP_RESULTS = $(CURDIR)/build/flush_eco/top
# The detailed router's result depends on its thread count.
FLUSH_TOP_CORES = 8

# the top's sources as in flow/top/config.mk, taken from the patched copy
FLUSH_TOP_VERILOG = $(FLUSH_RTL)/common/kdet_pkg.sv \
	$(patsubst $(CURDIR)/rtl/%,$(FLUSH_RTL)/%,$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv)))) \
	$(patsubst $(CURDIR)/rtl/%,$(FLUSH_RTL)/%,$(sort $(wildcard $(CURDIR)/rtl/top/*.sv)))

FLUSH_SYNTH = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(FLUSH_SYNTH_HOME) \
	VERILOG_FILES="$(FLUSH_TOP_VERILOG)" KDET_PART_VIEWS=$(PART_VIEWS)
FLUSH_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(FLUSH_TOP_RESULTS)/flow \
	RESULTS_DIR=$(FLUSH_TOP_RESULTS) KDET_PART_VIEWS=$(PART_VIEWS)
FLUSH_ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(FLUSH_ECO_TOP_RESULTS)/flow \
	RESULTS_DIR=$(FLUSH_ECO_TOP_RESULTS) KDET_PART_VIEWS=$(ECO_PART_VIEWS)

.PHONY: flush-synth flush-top flush-eco-top flush

flush: flush-synth flush-top flush-eco-top

# synthesis of the patched RTL, which sign-off's equivalence check compares
# with the ECO's netlist
flush-synth: flush-rtl part-views
	$(FLUSH_SYNTH) synth

# the ECO on the released top's routed database
FLUSH_TOP_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/eco/flush_eco.tcl flow/eco/open_base.tcl \
	flow/eco/eco_common.tcl flow/top/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_top.sdc

flush-top: $(FLUSH_TOP_RESULTS)/6_final.gds

$(FLUSH_TOP_RESULTS)/inputs.sha256: top-final eco-stamp-force
	$(call eco_stamp,$(FLUSH_TOP_INPUTS))

# The script writes its results before it judges them, so a failed run's
# database is deleted, or make would take it as current.
$(FLUSH_TOP_RESULTS)/6_final.odb: $(FLUSH_TOP_RESULTS)/inputs.sha256
	$(FLUSH_TOP_FLOW) NUM_CORES=$(FLUSH_TOP_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/flush_eco.tcl RUN_LOG_NAME_STEM=flush_eco \
		KDET_ECO_BASE=$(TOP_RESULTS) || { rm -f $@; exit 1; }

$(FLUSH_TOP_RESULTS)/6_final.gds: $(FLUSH_TOP_RESULTS)/6_final.odb
	$(FLUSH_TOP_FLOW) do-gds

# the fixed top on the ECO partition's views, as eco-top on the released top
FLUSH_ECO_TOP_INPUTS = $(FLUSH_TOP_RESULTS)/6_final.odb $(FLUSH_TOP_RESULTS)/6_final.spef flow/eco/top_eco.tcl \
	flow/eco/open_base.tcl $(addprefix $(ECO_PART_VIEWS)/kdet_part,.lef .gds _slow.lib _fast.lib) \
	flow/top/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_top.sdc

flush-eco-top: $(FLUSH_ECO_TOP_RESULTS)/6_final.gds

$(FLUSH_ECO_TOP_RESULTS)/inputs.sha256: $(ECO_PART_VIEWS)/kdet_part.lef $(FLUSH_TOP_RESULTS)/6_final.gds eco-stamp-force
	$(call eco_stamp,$(FLUSH_ECO_TOP_INPUTS))

$(FLUSH_ECO_TOP_RESULTS)/6_final.odb: $(FLUSH_ECO_TOP_RESULTS)/inputs.sha256
	cmp $(ECO_PART_VIEWS)/kdet_part.lef $(ECO_BASE_VIEWS)/kdet_part.lef
	$(FLUSH_ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_eco.tcl RUN_LOG_NAME_STEM=top_eco \
		KDET_ECO_BASE=$(FLUSH_TOP_RESULTS) || { rm -f $@; exit 1; }

$(FLUSH_ECO_TOP_RESULTS)/6_final.gds: $(FLUSH_ECO_TOP_RESULTS)/6_final.odb
	$(FLUSH_ECO_TOP_FLOW) do-gds
