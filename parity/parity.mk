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

# The delay store's row pointer is also shown to return to a single row after scan shift, without a reset.
LEVEL_CHECKS := scan_exit
