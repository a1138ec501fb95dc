# RTL and partition synthesis of the ECO revision

ECO_RTL = $(CURDIR)/build/eco/rtl
ECO_RTL_STAMP = $(ECO_RTL)/.inputs.sha256
ECO_SYNTH_HOME = $(CURDIR)/build/eco/synth/part

.PHONY: eco-rtl eco-synth

# The copy is made again only when the content of rtl/ or eco/ changes, and
# each file keeps the date of its source, or of its patch if that is newer,
# so that the flow reruns only for a file that changed. A patch that needs
# fuzz or an offset fails, because the frozen RTL must be exactly the one it
# was written against.
eco-rtl:
	@inputs=$$(find rtl eco -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(ECO_RTL_STAMP) ] && [ "$$(cat $(ECO_RTL_STAMP))" = "$$inputs" ]; then \
		echo "eco-rtl: $(ECO_RTL) is current"; \
		exit 0; \
	fi; \
	rm -rf $(ECO_RTL); \
	mkdir -p $(dir $(ECO_RTL)) || exit 1; \
	cp -rp rtl $(ECO_RTL) || exit 1; \
	for patch in $$(LC_ALL=C ls eco/*.patch); do \
		echo "eco-rtl: $$patch"; \
		output=$$(patch -p1 -d $(dir $(ECO_RTL)) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1); \
		status=$$?; \
		echo "$$output"; \
		if [ $$status -ne 0 ] || echo "$$output" | grep -q -e '^Hunk' -e 'offset' -e 'fuzz'; then \
			echo "eco-rtl: $$patch does not apply cleanly"; \
			rm -rf $(ECO_RTL); \
			exit 1; \
		fi; \
		for file in $$(echo "$$output" | sed -n 's/^patching file //p'); do \
			touch -r $$(ls -t $$file $$patch | head -n 1) $(dir $(ECO_RTL))$$file; \
		done; \
	done; \
	echo "$$inputs" > $(ECO_RTL_STAMP)

# the partition's sources as in flow/part/config.mk, taken from the copy
ECO_PART_VERILOG = $(ECO_RTL)/common/kdet_pkg.sv \
	$(patsubst $(CURDIR)/rtl/%,$(ECO_RTL)/%,$(filter-out %/kdet_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv)))) \
	$(patsubst $(CURDIR)/rtl/%,$(ECO_RTL)/%,$(sort $(wildcard $(CURDIR)/rtl/part/*.sv)))

ECO_PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(ECO_SYNTH_HOME) VERILOG_FILES="$(ECO_PART_VERILOG)"

eco-synth: eco-rtl
	$(ECO_PART) synth
