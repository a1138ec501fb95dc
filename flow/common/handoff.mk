# Hand-off views of both revisions and both levels of release 1.1, in
# build/handoff/<revision>/<level>

HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# databases of each revision
# A folder given on the command line is taken as it stands. The default ones
# are first brought up to date by the target that makes them.
HANDOFF_PART_BASE ?= $(PART_RESULTS)
HANDOFF_TOP_BASE ?= $(R11_TOP_RESULTS)
HANDOFF_PART_ECO ?= $(CURDIR)/build/eco/part
HANDOFF_TOP_ECO ?= $(R11_ECO_TOP_RESULTS)
HANDOFF_PART_BASE_GDS ?= $(HANDOFF_PART_BASE)/6_final.gds
HANDOFF_TOP_BASE_GDS ?= $(HANDOFF_TOP_BASE)/6_final.gds
HANDOFF_PART_ECO_GDS ?= $(HANDOFF_PART_ECO)/6_final.gds
HANDOFF_TOP_ECO_GDS ?= $(HANDOFF_TOP_ECO)/6_final.gds

handoff_built = $(if $(filter file,$(origin $(1))),$(2))

HANDOFF_PART_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk
HANDOFF_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk

# every file that a level hands off
handoff_views_of = $(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).latency $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# SDC of each mode, netlist, GDS and extraction of one level
# $(1) revision, $(2) design, $(3) flow command, $(4) database folder, $(5) GDS
# The kit has one set of extraction rules for every corner, so the flow's one
# extraction is handed off under each corner's name.
define handoff_level
	for mode in $(HANDOFF_MODES); do \
		$(3) WORK_HOME=$(HANDOFF)/work/$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			KDET_HANDOFF_WRITE=sdc KDET_HANDOFF_MODE=$$mode KDET_VIEW_CORNER=slow \
			KDET_VIEW_ODB=$(4)/6_final.odb KDET_VIEW_SPEF=$(4)/6_final.spef KDET_VIEWS=$(HANDOFF)/$(1)/$(2) || exit 1; \
	done
	cp $(4)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(5) $(HANDOFF)/$(1)/$(2)/$(2).gds
	for corner in $(HANDOFF_CORNERS); do \
		cp $(4)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; \
	done
	cd $(HANDOFF)/$(1)/$(2) && for view in $(call handoff_views_of,$(2)); do \
		test -s $$view || { echo "handoff: $(1) $(2) has no $$view"; exit 1; }; \
	done
endef

# partition views, from the flow's own views script
# $(1) revision, $(2) database folder, $(3) GDS
define handoff_part
	rm -rf $(HANDOFF)/$(1)/kdet_part
	mkdir -p $(HANDOFF)/$(1)/kdet_part
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_PART_FLOW) WORK_HOME=$(HANDOFF)/work/$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			KDET_VIEW_CORNER=$$corner KDET_VIEW_ODB=$(2)/6_final.odb KDET_VIEW_SPEF=$(2)/6_final.spef \
			KDET_VIEWS=$(HANDOFF)/$(1)/kdet_part || exit 1; \
	done
	$(call handoff_level,$(1),kdet_part,$(HANDOFF_PART_FLOW),$(2),$(3))
endef

# top views, on the partition's hand-off models of the same revision
# $(1) revision, $(2) database folder, $(3) GDS
define handoff_top
	rm -rf $(HANDOFF)/$(1)/kdet_top
	mkdir -p $(HANDOFF)/$(1)/kdet_top
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP_FLOW) KDET_PART_VIEWS=$(HANDOFF)/$(1)/kdet_part WORK_HOME=$(HANDOFF)/work/$(1) run \
			RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			KDET_HANDOFF_WRITE=model KDET_VIEW_CORNER=$$corner KDET_TYPICAL_LIBS=$(HANDOFF)/$(1)/kdet_part/kdet_part_typical.lib \
			KDET_VIEW_ODB=$(2)/6_final.odb KDET_VIEW_SPEF=$(2)/6_final.spef KDET_VIEWS=$(HANDOFF)/$(1)/kdet_top || exit 1; \
	done
	$(call handoff_level,$(1),kdet_top,$(HANDOFF_TOP_FLOW) KDET_PART_VIEWS=$(HANDOFF)/$(1)/kdet_part,$(2),$(3))
endef

.PHONY: handoff handoff-base handoff-eco handoff-base-part handoff-base-top handoff-eco-part handoff-eco-top

handoff: handoff-base handoff-eco

handoff-base: handoff-base-part handoff-base-top

handoff-eco: handoff-eco-part handoff-eco-top

handoff-base-part: $(call handoff_built,HANDOFF_PART_BASE,part-final)
	$(call handoff_part,base,$(HANDOFF_PART_BASE),$(HANDOFF_PART_BASE_GDS))

handoff-base-top: handoff-base-part $(call handoff_built,HANDOFF_TOP_BASE,r11-top)
	$(call handoff_top,base,$(HANDOFF_TOP_BASE),$(HANDOFF_TOP_BASE_GDS))

handoff-eco-part: $(call handoff_built,HANDOFF_PART_ECO,eco-part)
	$(call handoff_part,eco,$(HANDOFF_PART_ECO),$(HANDOFF_PART_ECO_GDS))

handoff-eco-top: handoff-eco-part $(call handoff_built,HANDOFF_TOP_ECO,r11-eco-top)
	$(call handoff_top,eco,$(HANDOFF_TOP_ECO),$(HANDOFF_TOP_ECO_GDS))
