# Checks of the project's own beside signoff: scan shift, flat timing, clock
# tree and SLVT share. Each prints one PASS or FAIL line and fails make on a
# FAIL. Products go to build/scripts/.

# Final netlists and parasitics as sign-off writes them. The flow's final
# netlist stands in for a level that sign-off has not run on yet.
KDET_PART_NETLIST ?= $(firstword $(wildcard build/signoff/kdet_part/layout/final.v) build/flow/part/results/asap7/kdet_part/base/6_final.v)
KDET_TOP_NETLIST ?= $(firstword $(wildcard build/signoff/kdet_top/layout/final.v) build/r11/top/6_final.v)
KDET_PART_PARASITICS ?= build/signoff/kdet_part/parasitics
KDET_TOP_PARASITICS ?= build/signoff/kdet_top/parasitics
# The flow's own extraction stands in, at both corners, where sign-off's is
# missing: sign-off leaves its own folders out of the copies that it plants
# faults in, so the fault runs read the flow's netlists and parasitics.
KDET_PART_FLOW_SPEF ?= build/flow/part/results/asap7/kdet_part/base/6_final.spef
KDET_TOP_FLOW_SPEF ?= build/r11/top/6_final.spef
export KDET_PART_NETLIST KDET_TOP_NETLIST KDET_PART_PARASITICS KDET_TOP_PARASITICS KDET_PART_FLOW_SPEF KDET_TOP_FLOW_SPEF

.PHONY: own-checks own-checks-eco scan-shift flat-sessions flat-timing clock-tree vt-share

own-checks: scan-shift flat-timing clock-tree vt-share

# the same checks on the ECO revision, after the base's, since both write
# build/scripts/
own-checks-eco:
	$(MAKE) -k own-checks \
		KDET_PART_NETLIST=$(firstword $(wildcard build/signoff/kdet_part_eco/layout/final.v) build/eco/part/6_final.v) \
		KDET_TOP_NETLIST=$(firstword $(wildcard build/signoff/kdet_top_eco/layout/final.v) build/r11_eco/top/6_final.v) \
		KDET_PART_PARASITICS=build/signoff/kdet_part_eco/parasitics KDET_TOP_PARASITICS=build/signoff/kdet_top_eco/parasitics \
		KDET_PART_FLOW_SPEF=build/eco/part/6_final.spef KDET_TOP_FLOW_SPEF=build/r11_eco/top/6_final.spef

scan-shift:
	scripts/scan_shift.sh $(KDET_PART_NETLIST) $(KDET_TOP_NETLIST)

# One OpenSTA session for each mode and corner serves both flat timing and the
# clock tree. A session that cannot run is reported by both of them, so make
# goes on to them.
flat-sessions:
	-scripts/flat_timing.sh sessions

flat-timing: flat-sessions
	scripts/flat_timing.sh report

clock-tree: flat-sessions
	scripts/clock_tree.sh

vt-share:
	tclsh scripts/vt_share.tcl kdet_part $(KDET_PART_NETLIST) kdet_top $(KDET_TOP_NETLIST)
