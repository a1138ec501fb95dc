# kdet_top, with four kdet_part partitions as macros

export DESIGN_NAME = kdet_top
export DESIGN_NICKNAME = kdet_top
include $(dir $(DESIGN_CONFIG))../common/settings.mk

# sources
# The partition comes in as a macro, from the views of its placed database.
# The project's SRAM models in rtl/models are for simulation only.
export VERILOG_FILES = $(KDET_ROOT)/rtl/common/kdet_pkg.sv \
	$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(KDET_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(KDET_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(KDET_ROOT)/constraints/kdet_top.sdc
# registers named and kept as in the RTL, for sign-off's rtl check
export SYNTH_CANONICALIZE_TCL = $(KDET_ROOT)/flow/top/synth_names.tcl
export KDET_PART_VIEWS ?= $(KDET_ROOT)/build/flow/part/views
export KDET_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(KDET_PART_VIEWS)/kdet_part.lef
export KDET_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export KDET_SLOW_LIBS = $(KDET_PART_VIEWS)/kdet_part_slow.lib
export KDET_FAST_LIBS = $(KDET_PART_VIEWS)/kdet_part_fast.lib
# the routed partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(KDET_PART_VIEWS)/kdet_part.gds

# floorplan
# Four partitions of 100.224 x 233.55 um in a row with 10 um channels, then a
# 12 um channel and the LLR rings at the east end, under a strip of 52.9 um
# for the top's own logic: a die of 1.6:1.
export DIE_AREA = 0 0 461.808 288.63
export CORE_AREA = 1.08 1.08 460.728 287.55
export FOOTPRINT_TCL = $(KDET_ROOT)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(KDET_ROOT)/flow/top/macros.tcl
export PDN_TCL = $(KDET_ROOT)/flow/top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# scan: the core domain in seven chains from west to east, the sample domain
# in one; no chain may be longer than a partition's (2,012 flops in
# kdet_part 08), so that the partitions' chains set the shift time
export KDET_SCAN_CHAINS = clk_core:16,17,18,19,20,21,22 clk_smp:23
export KDET_SCAN_MAX_LENGTH = 2012
# in columns, so that no scan hop crosses a partition
export KDET_SCAN_ORDER = columns
# and once the tree is built, in the order of a walk down the tree
export KDET_SCAN_RESTITCH_TCL = $(KDET_ROOT)/flow/common/scan_restitch.tcl

# placement
export PLACE_DENSITY = 0.60
# Repair keeps slew and load 30% inside the limits: 25 pins were over 320 ps
# at SS after routing with no margin (kdet_top 10), and 2 pins at up to
# 330 ps with 20% (kdet_top 12).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# clock tree
# Sign-off read the routed top 18 ps worse than the flow's last repair, in
# setup and in hold (kdet_top 12: setup -18.4 ps after +0.3, hold -12.6 ps
# after +5), so repair keeps 15 ps on both. With the stock tree, a hold
# margin of 15 ps had 1,009 endpoints to mend after global routing and had
# not ended after 470 passes (kdet_top 09); the trunk left 369 (kdet_top 12).
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15

# The LLR merge gates each of its side records' clocks, so its corner of the
# strip holds over a hundred small trees. At double width and spacing their
# wires left 2,400 tracks of overflow after 25 rounds of global routing
# (kdet_top 05), so the top's trees are routed without a non-default rule.
# A leaf may span at most 30 um: one that took registers on both sides of P3
# had to route around the partition and left its register 67 ps of hold
# that repair could not mend (kdet_top 06). A leaf drives at most 16 sinks:
# with the default, leaves of 25 had 79 ps of clock slew at TT after
# routing, against 60 (kdet_top 11).
# The trunk, the partition taps and the region taps are placed by script
# before the tree builder, which builds only the region and gated trees
# below them; the taps are then balanced against the partitions' own delay.
export KDET_CLOCK_TRUNK_TCL = $(KDET_ROOT)/flow/top/clock_trunk.tcl
export KDET_CLOCK_BALANCE_TCL = $(KDET_ROOT)/flow/top/clock_balance.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none \
	-sink_clustering_max_diameter 30 -sink_clustering_size 12

# global route
# kdet_top 13 ended global routing with one gcell over by one track, in the
# LLR merge's corner among the skid banks' gated clock trees (capacity 4,
# usage 5, at 254.8, 243.4 um), after 30 rounds; the detailed router takes
# that on, so global routing goes on with it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(KDET_ROOT)/flow/top/pre_grt.tcl
# The repair after global routing is the hook's, for slew, load and setup;
# hold is mended on the routed wires by the closure ECO (flow/top/post_grt.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(KDET_ROOT)/flow/top/post_grt.tcl

# final
# The closure ECO times the routed top on the flow's extraction, puts hold
# buffers where hold is under 10 ps and a stronger driver on a clock net
# whose slew is over its ceiling, and routes every net again on the guides
# (flow/eco/closure_eco.tcl), before the final report. The shared procedures
# come in ahead of it, so that the stage's stamp covers them too.
export PRE_DENSITY_FILL_TCL = $(KDET_ROOT)/flow/eco/eco_common.tcl
export POST_DENSITY_FILL_TCL = $(KDET_ROOT)/flow/eco/closure_eco.tcl
