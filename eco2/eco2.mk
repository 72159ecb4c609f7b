# Release 1.3: release 1.2 with the direction of clipped codes, implemented again from synthesis on the
# grade's outline and pins

ECO2_SOURCE_DIR := $(FLOW_DIR)/src
ECO2_PATCHES ?= eco/rtl.patch eco/bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_APPLIED := $(ECO2_SOURCE_DIR)/applied

# Apply release 1.1's patches and the release's own to a copy of the released sources
$(ECO2_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(ECO2_PATCHES)
	rm -rf $(ECO2_SOURCE_DIR) && mkdir -p $(ECO2_SOURCE_DIR)
	cp -r rtl tb model $(ECO2_SOURCE_DIR)/
	for patch_file in $(ECO2_PATCHES) ; do \
	  patch --directory=$(ECO2_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(ECO2_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(ECO2_APPLIED) ;

BENCH_INPUTS := $(ECO2_APPLIED)

# The floorplan places the pins as release 1.0's floorplan does.
$(FLOW_DIR)/floorplan.odb: build/flow/floorplan.def

# Draw the spare cells in a colour of their own
$(FLOW_DIR)/spare_cells.txt: $(FLOW_DIR)/final.def scripts/def_cells.py
	python3 scripts/def_cells.py named spare_ $(FLOW_DIR)/final.def > $@

PICTURE_INPUTS := $(FLOW_DIR)/spare_cells.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/spare_cells.txt

# The scan shift check is also shown to fail on a used spare flop left off the chains.
SPARE_CELLS := yes

# Compare the hand-off with release 1.2
# The release stands in release 1.2's place, so its LEF must equal the grade's.
.PHONY: compare_release
compare_release: $(FLOW_DIR)/views/dpd.lef build/grade1600/views/dpd.lef
	diff -q build/grade1600/views/dpd.lef $(FLOW_DIR)/views/dpd.lef && echo "compare_release: LEF equal to release 1.2's"

LEVEL_EXTRA := compare_release
