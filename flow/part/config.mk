# kdet_part, hardened once and placed four times under kdet_top

export DESIGN_NAME = kdet_part
export DESIGN_NICKNAME = kdet_part
include $(dir $(DESIGN_CONFIG))../common/settings.mk

# sources
export VERILOG_FILES = $(KDET_ROOT)/rtl/common/kdet_pkg.sv \
	$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(KDET_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(KDET_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(KDET_ROOT)/constraints/kdet_part.sdc
# registers named and kept as in the RTL, for sign-off's rtl check
export SYNTH_CANONICALIZE_TCL = $(KDET_ROOT)/flow/part/synth_names.tcl
export KDET_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export KDET_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# 52% starting utilization: 8,803 um2 of cells and 3,090 um2 of SRAMs from
# synthesis over 22,691 um2 of core (98.064 x 231.39 um). The core sits 1.08
# um inside the die, so that the outer rails keep their vias and the M5
# straps end below the pins on the north edge.
export DIE_AREA = 0 0 100.224 233.55
export CORE_AREA = 1.08 1.08 99.144 232.47
export FOOTPRINT_TCL = $(KDET_ROOT)/flow/part/pins.tcl
export MACRO_PLACEMENT_TCL = $(KDET_ROOT)/flow/part/macros.tcl
export KDET_H_MACROS = u_h_table/u_macro$$
export KDET_G_MACROS = u_g_table/u_macro$$
export PDN_TCL = $(KDET_ROOT)/flow/part/pdn.tcl
export MAX_ROUTING_LAYER = M6

# scan: four chains on clk_core, in bands west to east
export KDET_SCAN_CHAINS = clk_core:0,1,2,3

# placement
export PLACE_DENSITY = 0.62
# Flat timing reads hold inside a partition 4 to 6 ps worse than alone, and
# sign-off read the flow's 15 ps as 2.5 ps at FF in kdet_part 08: the
# partition repairs hold to 22 ps.
export HOLD_SLACK_MARGIN = 22

