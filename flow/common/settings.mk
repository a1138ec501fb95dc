# ORFS settings shared by kdet_part and kdet_top, by stage

export PLATFORM = asap7
export KDET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# Every stage reads the project's SDC in its flow mode (flow/common/platform.tcl).
export KDET_MODE = flow
export KDET_SDC = $(SDC_FILE)

# corners
# Synthesis maps at the slow corner. Placement and the later repairs see
# slow and fast together, so that hold is repaired where it binds.
export CORNER = WC
export CORNERS = slow fast
# The kit's SRAM views are typical only and serve both corners. A hardened
# partition brings a view for each (KDET_SLOW_LIBS, KDET_FAST_LIBS).
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KDET_MACRO_LIBS) $(KDET_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KDET_MACRO_LIBS) $(KDET_FAST_LIBS)
export ADDITIONAL_LIBS += $(KDET_MACRO_LIBS) $(KDET_SLOW_LIBS)
export ADDITIONAL_LEFS += $(KDET_MACRO_LEFS)

# synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT stays loaded,
# but the floorplan stage hands it out only where timing repair asks for it
# (vt_cap.tcl). The RTL's clock gates are RVT cells, so RVT is loaded too.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# The kit's adder map (FAx1, HAxp5) and ABC's generic pass both give slow
# arithmetic at 1 GHz, so adders stay as Yosys builds them and ABC maps once.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Every module keeps its name, so that cells can be placed and paths
# reported by module.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export MIN_ROUTING_LAYER = M2
export PRE_FLOORPLAN_TCL = $(KDET_ROOT)/flow/common/vt_cap.tcl
export KDET_TIE_CONSTANTS = $(KDET_ROOT)/flow/common/tie_constants.tcl
export POST_FLOORPLAN_TCL = $(KDET_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(KDET_ROOT)/flow/common/post_global_place.tcl
export KDET_SCAN_STITCH = $(KDET_ROOT)/flow/common/scan_stitch.tcl
export KDET_SCAN_COMMON = $(KDET_ROOT)/flow/common/scan_common.tcl
export POST_DETAIL_PLACE_TCL = $(KDET_ROOT)/flow/common/post_detail_place.tcl

# clock tree
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so timing is repaired in the hook after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KDET_ROOT)/flow/common/pre_cts.tcl
# BUFx12 on M5 keeps insertion lower than the stock BUFx24 list.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(KDET_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# final
export PRE_FINAL_REPORT_TCL = $(KDET_ROOT)/flow/common/pre_final_report.tcl
# The kit's register files come with no layout, like its SRAMs: the GDS
# merge leaves every fake macro as an empty cell.
export GDS_ALLOW_EMPTY = fake.*
