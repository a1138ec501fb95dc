# Read after the ORFS Makefile: each stage also waits on its stamp, which
# changes only when the stage's settings or hook scripts change content.

KDET_STAMPS = $(OBJECTS_DIR)/stamps

$(KDET_STAMPS)/%: kdet-force
	@$(PYTHON_EXE) $(KDET_ROOT)/flow/common/stamp.py $* $@

.PHONY: kdet-force
kdet-force:

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(KDET_STAMPS)/synth
$(RESULTS_DIR)/2_1_floorplan.odb: $(KDET_STAMPS)/floorplan
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(KDET_STAMPS)/place
$(RESULTS_DIR)/4_1_cts.odb: $(KDET_STAMPS)/cts
$(RESULTS_DIR)/5_1_grt.odb: $(KDET_STAMPS)/grt
$(RESULTS_DIR)/5_2_route.odb: $(KDET_STAMPS)/route
$(RESULTS_DIR)/6_1_fill.odb: $(KDET_STAMPS)/final
