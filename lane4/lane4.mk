# Release 1.4: the four-lane derivative, implemented from synthesis on an outline of its own

LANE4_SOURCE_DIR := $(FLOW_DIR)/src
LANE4_PATCHES := eco/rtl.patch eco/bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch lane4/rtl.patch lane4/bench.patch
LANE4_APPLIED := $(LANE4_SOURCE_DIR)/applied

# Apply release 1.3's patches and the derivative's to a copy of the released sources
$(LANE4_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(LANE4_PATCHES)
	rm -rf $(LANE4_SOURCE_DIR) && mkdir -p $(LANE4_SOURCE_DIR)
	cp -r rtl tb model $(LANE4_SOURCE_DIR)/
	for patch_file in $(LANE4_PATCHES) ; do \
	  patch --directory=$(LANE4_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(LANE4_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(LANE4_APPLIED) ;

BENCH_INPUTS := $(LANE4_APPLIED)

# Draw the spare cells in a colour of their own
$(FLOW_DIR)/spare_cells.txt: $(FLOW_DIR)/final.def scripts/def_cells.py
	python3 scripts/def_cells.py named spare_ $(FLOW_DIR)/final.def > $@

PICTURE_INPUTS := $(FLOW_DIR)/spare_cells.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/spare_cells.txt

# The scan shift check is also shown to fail on a used spare flop left off the chains.
SPARE_CELLS := yes
