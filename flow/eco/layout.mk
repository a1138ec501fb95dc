# ECO revision: the half step on the routed partition, its views, and the top on them

ECO_LAYOUT ?= $(CURDIR)/build/eco
ECO_BASE_PART ?= $(PART_RESULTS)
ECO_BASE_TOP ?= $(TOP_RESULTS)
ECO_BASE_VIEWS ?= $(PART_VIEWS)
ECO_PART_RESULTS = $(ECO_LAYOUT)/part
ECO_PART_VIEWS = $(ECO_PART_RESULTS)/views
ECO_TOP_RESULTS = $(ECO_LAYOUT)/top

ECO_PART_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(ECO_PART_RESULTS)/flow RESULTS_DIR=$(ECO_PART_RESULTS)
ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(ECO_TOP_RESULTS)/flow RESULTS_DIR=$(ECO_TOP_RESULTS) \
	KDET_PART_VIEWS=$(ECO_PART_VIEWS)

.PHONY: eco-part eco-part-views eco-top eco-stamp-force

# A stage runs again when the content of its inputs changes, and only then:
# its stamp holds their checksums and is rewritten only when they differ.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

eco-stamp-force:

# partition
ECO_PART_INPUTS = $(ECO_BASE_PART)/6_final.odb $(ECO_BASE_PART)/6_final.spef flow/eco/part_eco.tcl flow/eco/open_base.tcl flow/eco/eco_common.tcl \
	flow/part/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_part.sdc

eco-part: $(ECO_PART_RESULTS)/6_final.gds

# A base folder given on the command line is taken as it stands, the
# default one is first brought up to date.
$(ECO_PART_RESULTS)/inputs.sha256: $(if $(filter file,$(origin ECO_BASE_PART)),part-final) eco-stamp-force
	$(call eco_stamp,$(ECO_PART_INPUTS))

# The script writes its results before it judges the route, so a failed
# run's database is deleted, or make would take it as current.
$(ECO_PART_RESULTS)/6_final.odb: $(ECO_PART_RESULTS)/inputs.sha256
	$(ECO_PART_FLOW) NUM_CORES=$(ECO_PART_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco/part_eco.tcl RUN_LOG_NAME_STEM=part_eco \
		KDET_ECO_BASE=$(ECO_BASE_PART) || { rm -f $@; exit 1; }

$(ECO_PART_RESULTS)/6_final.gds: $(ECO_PART_RESULTS)/6_final.odb
	$(ECO_PART_FLOW) do-gds

# partition views, as the base's, one corner a session
ECO_VIEWS_INPUTS = $(addprefix $(ECO_PART_RESULTS)/6_final.,odb spef gds) flow/common/views.tcl flow/common/view_common.tcl \
	flow/part/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_part.sdc

eco-part-views: $(ECO_PART_VIEWS)/kdet_part.lef

$(ECO_PART_VIEWS)/inputs.sha256: $(ECO_PART_RESULTS)/6_final.gds eco-stamp-force
	$(call eco_stamp,$(ECO_VIEWS_INPUTS))

$(ECO_PART_VIEWS)/kdet_part.lef: $(ECO_PART_VIEWS)/inputs.sha256
	for corner in slow typical fast; do \
		$(ECO_PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			KDET_VIEW_CORNER=$$corner KDET_VIEW_ODB=$(ECO_PART_RESULTS)/6_final.odb \
			KDET_VIEW_SPEF=$(ECO_PART_RESULTS)/6_final.spef KDET_VIEWS=$(ECO_PART_VIEWS) || exit 1; \
	done
	cp $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART_VIEWS)/kdet_part.gds

# top
# The base top's database holds the partition's abstract, so the ECO's must
# be the same file: only the timing models and the GDS change.
ECO_TOP_INPUTS = $(ECO_BASE_TOP)/6_final.odb $(ECO_BASE_TOP)/6_final.spef flow/eco/top_eco.tcl flow/eco/open_base.tcl \
	$(addprefix $(ECO_PART_VIEWS)/kdet_part,.lef .gds _slow.lib _fast.lib) \
	flow/top/config.mk flow/common/settings.mk flow/common/platform.tcl constraints/kdet_top.sdc

eco-top: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_TOP_RESULTS)/inputs.sha256: $(ECO_PART_VIEWS)/kdet_part.lef $(if $(filter file,$(origin ECO_BASE_TOP)),top-final) eco-stamp-force
	$(call eco_stamp,$(ECO_TOP_INPUTS))

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/inputs.sha256
	cmp $(ECO_PART_VIEWS)/kdet_part.lef $(ECO_BASE_VIEWS)/kdet_part.lef
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_eco.tcl RUN_LOG_NAME_STEM=top_eco \
		KDET_ECO_BASE=$(ECO_BASE_TOP) || { rm -f $@; exit 1; }

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb
	$(ECO_TOP_FLOW) do-gds
