# Kilauea-DET build: the partition kdet_part, then the top kdet_top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
export OMP_NUM_THREADS = $(NUM_CORES)
# The detailed router's result depends on its thread count. Every stage ran
# at 8 threads but two: the top's final stage, whose closure ECO routes every
# net again (kdet_top 15), at 10, and the partition's ECO (ECO 03) at 6, to
# fit its 28 GB beside other runs. They are pinned here so that make repeats
# those layouts.
TOP_FINAL_CORES = 10
ECO_PART_CORES = 6

# The platform sets DONT_USE_CELLS and PLATFORM_TCL itself, so ours go on the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PLATFORM_TCL = $(CURDIR)/flow/common/platform.tcl

# Each level runs OpenROAD-flow-scripts in build/flow/<level>. stages.mk adds
# a stamp to each stage, so that a stage also runs again when its settings or
# hooks change content, and only then. ORFS always runs serially (-j1): a
# stage writes its .sdc beside its .odb with no rule of its own, so under the
# -j2 of `make signoff` the top's final stage looked for 2_1_floorplan.sdc
# and 5_1_grt.sdc before they existed and stopped (run make 02). The tools'
# threads are NUM_CORES, not make's jobs.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/common/stages.mk \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" PLATFORM_TCL=$(PLATFORM_TCL)
BUILD ?= $(CURDIR)/build/flow
PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(BUILD)/part
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(BUILD)/top KDET_PART_VIEWS=$(PART_VIEWS)

PART_RESULTS = $(BUILD)/part/results/asap7/kdet_part/base
TOP_RESULTS = $(BUILD)/top/results/asap7/kdet_top/base
PART_VIEWS = $(BUILD)/part/views

# A level's final stage runs as ORFS decides. ORFS's finish target merges
# the GDS again on every call (it waits on a phony check), which gave a
# signed-off partition's GDS new bytes, same layout, under the top, whose
# levels check then found no run that had judged it. The merge runs only when
# the GDS is missing or older than the final DEF.
define final_stage
	$(1) $(2)/6_final.v $(2)/6_final.sdc
	if [ ! $(2)/6_final.gds -nt $(2)/6_final.def ]; then $(1) finish; fi
endef

.PHONY: all part part-synth part-views part-floorplan part-global-place part-place part-cts part-route part-final \
	part-views top top-synth top-floorplan top-place top-cts top-route top-final \
	check-part check-top ci-flow report-part report-top images

all: top

# partition

part: part-place check-part

part-synth:
	$(PART) synth

part-floorplan:
	$(PART) floorplan

part-global-place:
	$(PART) $(PART_RESULTS)/3_3_place_gp.odb

part-place:
	$(PART) place

part-cts:
	$(PART) cts

part-route:
	$(PART) route

part-final:
	$(call final_stage,$(PART),$(PART_RESULTS))

# The top reads the routed partition as a macro: its abstract LEF and one
# timing model a corner, each corner in a session of its own, with the flow's
# extraction. CI, which stops the partition at global placement, builds the
# top's synthesis on views of that database instead (VIEWS_FROM=gp).
VIEWS_FROM ?= final
ifeq ($(VIEWS_FROM),gp)
VIEWS_ODB = $(PART_RESULTS)/3_3_place_gp.odb
VIEWS_SPEF =
else
VIEWS_ODB = $(PART_RESULTS)/6_final.odb
VIEWS_SPEF = $(PART_RESULTS)/6_final.spef
endif

$(PART_VIEWS)/kdet_part.lef: $(VIEWS_ODB) flow/common/views.tcl flow/common/view_common.tcl constraints/kdet_part.sdc
	mkdir -p $(PART_VIEWS)
	for corner in slow typical fast; do \
		$(PART) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			KDET_VIEW_CORNER=$$corner KDET_VIEW_ODB=$(VIEWS_ODB) \
			KDET_VIEW_SPEF=$(VIEWS_SPEF) KDET_VIEWS=$(PART_VIEWS) || exit 1; \
	done
	if [ "$(VIEWS_FROM)" = final ]; then cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/kdet_part.gds; fi

# Earliest and latest clock-to-output of each registered output of the
# routed partition, one corner a session, beside its views: the models carry
# the latest only (flow/common/output_spread.tcl).
.PHONY: part-output-spread
part-output-spread: part-views
	for corner in slow fast; do \
		$(PART) run RUN_SCRIPT=$(CURDIR)/flow/common/output_spread.tcl RUN_LOG_NAME_STEM=output_spread_$$corner \
			KDET_VIEW_CORNER=$$corner KDET_VIEW_ODB=$(PART_RESULTS)/6_final.odb \
			KDET_VIEW_SPEF=$(PART_RESULTS)/6_final.spef KDET_VIEWS=$(PART_VIEWS) || exit 1; \
	done

# ORFS decides whether the partition's database is stale; the views follow it.
part-views:
ifeq ($(VIEWS_FROM),gp)
	$(PART) $(VIEWS_ODB)
else
	$(call final_stage,$(PART),$(PART_RESULTS))
endif
	$(MAKE) --no-print-directory $(PART_VIEWS)/kdet_part.lef VIEWS_FROM=$(VIEWS_FROM)

# top

top: top-place check-top

top-synth: part-views
	$(TOP) synth

top-floorplan: part-views
	$(TOP) floorplan

top-place: part-views
	$(TOP) place

top-cts: part-views
	$(TOP) cts

top-route: part-views
	$(TOP) route

# The stages up to the route run at NUM_CORES; only the final stage, whose
# closure routes every net again, at TOP_FINAL_CORES (kdet_top 14 and 15).
top-final: part-views
	$(TOP) route
	$(call final_stage,$(TOP) NUM_CORES=$(TOP_FINAL_CORES),$(TOP_RESULTS))

# checks
# Each level's placed database is held to its constraints in every mode
# (names that match nothing, check_setup, supplies) and to the floorplan and
# scan targets. CI does the same on the partition after global placement.

define check_level
	for mode in func shift flow; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
			KDET_MODE=$$mode KDET_CHECK_ODB=$(2) KDET_CHECK_PLACED=$(3) || exit 1; \
	done
	$(1) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan KDET_CHECK_ODB=$(2)
endef

check-part: part-place
	$(call check_level,$(PART),$(PART_RESULTS)/3_place.odb,1)

check-top: top-place
	$(call check_level,$(TOP),$(TOP_RESULTS)/3_place.odb,1)

ci-flow:
	$(PART) $(PART_RESULTS)/3_3_place_gp.odb
	$(call check_level,$(PART),$(PART_RESULTS)/3_3_place_gp.odb,0)

# figures and pictures of the placed levels for runs/

report-part: part-place
	$(PART) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=report_place KDET_CHECK_ODB=$(PART_RESULTS)/3_place.odb

report-top: top-place
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=report_place KDET_CHECK_ODB=$(TOP_RESULTS)/3_place.odb

images: runs/kdet_part_place.png runs/kdet_top_place.png runs/kdet_part_route.png runs/kdet_top_route.png

# the flow's own picture of the routed level, at half size in 64 colours
runs/kdet_part_route.png: $(BUILD)/part/reports/asap7/kdet_part/base/final_routing.webp.png
	convert $< -resize 50% -colors 64 $@

runs/kdet_top_route.png: $(BUILD)/top/reports/asap7/kdet_top/base/final_routing.webp.png
	convert $< -resize 50% -colors 64 $@

runs/kdet_%_place.png: $(BUILD)/%/place.def flow/common/image.py
	klayout -zz -r flow/common/image.py -rd def=$< -rd lefs="$$(cat $(BUILD)/$*/place.lefs)" -rd png=$@

$(BUILD)/part/place.def: $(PART_RESULTS)/3_place.odb
	$(PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=place_def KDET_CHECK_ODB=$< KDET_DEF=$@

$(BUILD)/top/place.def: $(TOP_RESULTS)/3_place.odb
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=place_def KDET_CHECK_ODB=$< KDET_DEF=$@

# model, cases and the project's own checks
include scripts/own_checks.mk
include flow/common/handoff.mk
include flow/eco/rtl.mk
include flow/eco/layout.mk
include flow/eco/r11.mk

.PHONY: model cases fourstate function early-part early-top signoff-part signoff-top signoff-part-eco signoff-top-eco signoff ci

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --check

# release 1.1's RTL in both revisions; the same check reads rtl/ in the
# fault that sign-off plants
fourstate: r11-rtl r11-eco-rtl
	scripts/fourstate.sh build/r11/rtl
	scripts/fourstate.sh build/r11_eco/rtl

# sign-off's function groups of every shipped configuration, as CI runs them
SHIPPED = kdet_part kdet_part_eco kdet_top kdet_top_eco
function: r11-rtl r11-eco-rtl eco-rtl
	for config in $(SHIPPED); do \
		signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_$$config || exit 1; \
	done

early-part: ci-flow
	signoff run signoff/kdet_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out build/signoff/early_part

early-top: top-synth
	signoff run signoff/kdet_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# Every shipped configuration to GDS, then sign-off and the own checks, and
# make fails if any of them did. Once the partition and its views are built,
# its sign-off runs beside the top's build, which then finds the partition up
# to date; the top's levels check reads the partition's run, which ends
# first. The ECO revision follows: its partition's route (28 GB) does not fit
# beside a top's sign-off. Without the partition's views no level can be
# signed off; the own checks run in either case.
signoff-part: part-final r11-rtl
	signoff run signoff/kdet_part.toml

signoff-top: r11-top r11-rtl
	signoff run signoff/kdet_top.toml

signoff-part-eco: eco-part eco-synth r11-eco-rtl
	signoff run signoff/kdet_part_eco.toml

signoff-top-eco: r11-eco-top r11-synth r11-eco-rtl
	signoff run signoff/kdet_top_eco.toml

signoff:
	status=0; \
	if $(MAKE) part-views; then \
		$(MAKE) -j2 -k signoff-part signoff-top || status=1; \
		$(MAKE) -k signoff-part-eco || status=1; \
		$(MAKE) -k signoff-top-eco || status=1; \
	else \
		echo "signoff: the partition or its views failed, so no level is signed off"; status=1; \
	fi; \
	$(MAKE) -k -j4 fourstate own-checks check-part check-top || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	exit $$status

ci:
	bash .ci/run

# bump sites of the top's grid for sign-off's drop analysis
.PHONY: bumps
bumps: top-floorplan
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
		KDET_BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb KDET_BUMPS_TOML=$(CURDIR)/signoff/kdet_top.bumps.toml
