# The 1.6 GHz grade: release 1.1's function implemented again with dclk at 625 ps

GRADE_BASE_DIR := build/flow
GRADE_SOURCE_DIR := $(FLOW_DIR)/src
GRADE_PATCHES := eco/rtl.patch eco/bench.patch
GRADE_APPLIED := $(GRADE_SOURCE_DIR)/applied

# Apply release 1.1's patches to a copy of the released sources
$(GRADE_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(GRADE_PATCHES)
	rm -rf $(GRADE_SOURCE_DIR) && mkdir -p $(GRADE_SOURCE_DIR)
	cp -r rtl tb model $(GRADE_SOURCE_DIR)/
	for patch_file in $(GRADE_PATCHES) ; do \
	  patch --directory=$(GRADE_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(GRADE_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(GRADE_APPLIED) ;

BENCH_INPUTS := $(GRADE_APPLIED)

# The floorplan places the pins as release 1.0's floorplan does.
$(FLOW_DIR)/floorplan.odb: $(GRADE_BASE_DIR)/floorplan.def

# Draw the spare cells in a colour of their own
$(FLOW_DIR)/spare_cells.txt: $(FLOW_DIR)/final.def scripts/def_cells.py
	python3 scripts/def_cells.py named spare_ $(FLOW_DIR)/final.def > $@

PICTURE_INPUTS := $(FLOW_DIR)/spare_cells.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/spare_cells.txt

# The scan shift check is also shown to fail on a used spare flop left off the chains.
SPARE_CELLS := yes
