# Release 1.7: release 1.6 with parity-protected tables, on an outline of its own

# Build the clock tree as release 1.6 does
export CTS_ARGS := $(LP2_CTS_ARGS)

# The release's own patches; a run may name others on the command line
PARITY_RTL_PATCH ?= parity/rtl.patch
PARITY_BENCH_PATCH ?= parity/bench.patch

PARITY_SOURCE_DIR := $(FLOW_DIR)/src
PARITY_PATCHES := eco/rtl.patch eco/bench.patch lp/rtl.patch lp2/rtl.patch $(PARITY_RTL_PATCH) $(PARITY_BENCH_PATCH)
PARITY_APPLIED := $(PARITY_SOURCE_DIR)/applied

# Apply release 1.6's patches and the release's own to a copy of the released sources
$(PARITY_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(PARITY_PATCHES)
	rm -rf $(PARITY_SOURCE_DIR) && mkdir -p $(PARITY_SOURCE_DIR)
	cp -r rtl tb model $(PARITY_SOURCE_DIR)/
	for patch_file in $(PARITY_PATCHES) ; do \
	  patch --directory=$(PARITY_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(PARITY_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(PARITY_APPLIED) ;

BENCH_INPUTS := $(PARITY_APPLIED)

# Draw the spare cells in a colour of their own
$(FLOW_DIR)/spare_cells.txt: $(FLOW_DIR)/final.def scripts/def_cells.py
	python3 scripts/def_cells.py named spare_ $(FLOW_DIR)/final.def > $@

PICTURE_INPUTS := $(FLOW_DIR)/spare_cells.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/spare_cells.txt

# The scan shift check is also shown to fail on a used spare flop left off the chains.
SPARE_CELLS := yes

# The floorplan keeps release 1.0's pin order, and takes the rest of its settings from releases 1.5 and 1.6.
$(FLOW_DIR)/floorplan.odb: parity/pin_order.tcl lp/settings.tcl lp2/settings.tcl

# The delay store's row pointer is also shown to return to a single row after scan shift, without a reset,
# and a bit flipped in one lane's bank is shown to be caught by that lane alone.
LEVEL_CHECKS := scan_exit parity_flips

# Stored-bit faults
# The bench plants a flipped bit in one lane's macro from a wrapper that reaches into the design, which the
# sign-off bench may not do, so the run stands here as an own check on the RTL.
PARITY_FLIPS_DIR := $(CHECKS_DIR)/flips
PARITY_FLIPS_BENCH := $(PARITY_SOURCE_DIR)/tb/dpd_fault_tb.sv

# Run the fault bench on a copy of the sources: folder of the sources, folder of the run
define parity_flips_run
	@mkdir -p $(2)
	printf '%s\n' $(patsubst $(PARITY_SOURCE_DIR)/%,$(1)/%,$(RTL_FILES_ALL)) $(1)/tb/dpd_fault_tb.sv \
	  +test=parity_flips +parity > $(2)/flips.f
	-$(call simulate,$(2)/flips.f,dpd_fault_tb,1) > $(2)/flips.log 2>&1
	@if grep -q 'BENCH PASS' $(2)/flips.log && ! grep -q 'BENCH FAIL' $(2)/flips.log ; then \
	  echo "parity_flips: pass  run  +test=parity_flips passes on the RTL" ; \
	else \
	  grep -m 5 -i 'error\|fail' $(2)/flips.log ; \
	  echo "parity_flips: FAIL  run  +test=parity_flips does not pass on the RTL, see $(2)/flips.log" ; exit 1 ; \
	fi
endef

.PHONY: parity_flips parity_flips_fault parity_flips_fault_run
parity_flips: $(PARITY_APPLIED)
	@rm -rf $(PARITY_FLIPS_DIR)
	$(call parity_flips_run,$(PARITY_SOURCE_DIR),$(PARITY_FLIPS_DIR))

# Let a failing sample through corrected, in a copy of the sources, and expect the run to fail.
parity_flips_fault: $(PARITY_APPLIED)
	@rm -rf $(PARITY_FLIPS_DIR)_fault && mkdir -p $(PARITY_FLIPS_DIR)_fault
	cp -r $(PARITY_SOURCE_DIR)/rtl $(PARITY_SOURCE_DIR)/tb $(PARITY_SOURCE_DIR)/model $(PARITY_FLIPS_DIR)_fault/
	sed -i 's/rd_s8 <= rd_s7 & ~fail_s7;/rd_s8 <= rd_s7;/' $(PARITY_FLIPS_DIR)_fault/rtl/lane.sv
	! cmp -s $(PARITY_SOURCE_DIR)/rtl/lane.sv $(PARITY_FLIPS_DIR)_fault/rtl/lane.sv
	$(call expect_failure,parity_flips,run,$(CHECK_MAKE) parity_flips_fault_run)

parity_flips_fault_run:
	$(call parity_flips_run,$(PARITY_FLIPS_DIR)_fault,$(PARITY_FLIPS_DIR)_fault/run)
