# RTL and partition synthesis of the ECO revision

# rtl/ is release 1.0's RTL, the source of the routed databases that the
# ECOs start from. Each revision is that RTL with its own patches from eco/,
# in a copy of its own: the half step alone (the ECO partition's synthesis),
# release 1.1's top fixes (sample flush and configuration hold), and all
# three for release 1.1's ECO revision. Each copy is a folder named rtl,
# since the patches name their files so.
ECO_RTL = $(CURDIR)/build/eco/rtl
ECO_RTL_PATCHES = eco/kdet_richardson.patch
R11_PATCHES = eco/kdet_dispatch_flush.patch eco/kdet_config_hold.patch
R11_RTL = $(CURDIR)/build/r11/rtl
R11_ECO_RTL = $(CURDIR)/build/r11_eco/rtl
ECO_SYNTH_HOME = $(CURDIR)/build/eco/synth/part

.PHONY: eco-rtl r11-rtl r11-eco-rtl eco-synth

# The copy is made again only when the content of rtl/ or of its patches
# changes, and each file keeps the date of its source, or of its patch if
# that is newer, so that the flow reruns only for a file that changed. A
# patch that needs fuzz or an offset fails, because the frozen RTL must be
# exactly the one it was written against.
define rtl_copy
	@inputs=$$( (find rtl -type f; echo $(2)) | xargs -n 1 | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(1)/.inputs.sha256 ] && [ "$$(cat $(1)/.inputs.sha256)" = "$$inputs" ]; then \
		echo "$(1) is current"; \
		exit 0; \
	fi; \
	rm -rf $(1); \
	mkdir -p $(dir $(1)) || exit 1; \
	cp -rp rtl $(1) || exit 1; \
	for patch in $(2); do \
		echo "$(1): $$patch"; \
		output=$$(patch -p1 -d $(dir $(1)) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1); \
		status=$$?; \
		echo "$$output"; \
		if [ $$status -ne 0 ] || echo "$$output" | grep -q -e '^Hunk' -e 'offset' -e 'fuzz'; then \
			echo "$$patch does not apply cleanly"; \
			rm -rf $(1); \
			exit 1; \
		fi; \
		for file in $$(echo "$$output" | sed -n 's/^patching file //p'); do \
			touch -r $$(ls -t $$file $$patch | head -n 1) $(dir $(1))$$file; \
		done; \
	done; \
	echo "$$inputs" > $(1)/.inputs.sha256
endef

eco-rtl:
	$(call rtl_copy,$(ECO_RTL),$(ECO_RTL_PATCHES))

r11-rtl:
	$(call rtl_copy,$(R11_RTL),$(R11_PATCHES))

r11-eco-rtl:
	$(call rtl_copy,$(R11_ECO_RTL),$(ECO_RTL_PATCHES) $(R11_PATCHES))

# the partition's sources as in flow/part/config.mk, taken from the copy
ECO_PART_VERILOG = $(ECO_RTL)/common/kdet_pkg.sv \
	$(patsubst $(CURDIR)/rtl/%,$(ECO_RTL)/%,$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv)))) \
	$(patsubst $(CURDIR)/rtl/%,$(ECO_RTL)/%,$(sort $(wildcard $(CURDIR)/rtl/part/*.sv)))

ECO_PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(ECO_SYNTH_HOME) VERILOG_FILES="$(ECO_PART_VERILOG)"

eco-synth: eco-rtl
	$(ECO_PART) synth
