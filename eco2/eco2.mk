# ECO 2: direction of clipped codes, in metal from the spare cells of the 1.6 GHz grade

ECO2_BASE_DIR := build/grade1600
ECO2_SOURCE_DIR := $(FLOW_DIR)/src
ECO2_PATCHES ?= eco/rtl.patch eco/bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_APPLIED := $(ECO2_SOURCE_DIR)/applied

# Apply release 1.1's patches and the ECO's to a copy of the released sources
$(ECO2_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(ECO2_PATCHES)
	rm -rf $(ECO2_SOURCE_DIR) && mkdir -p $(ECO2_SOURCE_DIR)
	cp -r rtl tb model $(ECO2_SOURCE_DIR)/
	for patch_file in $(ECO2_PATCHES) ; do \
	  patch --directory=$(ECO2_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(ECO2_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(ECO2_APPLIED) ;

BENCH_INPUTS := $(ECO2_APPLIED)

# The change stage reads no synthesis, so the sign-off run asks for the patched sources and their
# synthesized netlist, its reference, itself.
SIGNOFF_INPUTS := $(ECO2_APPLIED) $(FLOW_DIR)/synth.v

# Connect the spare cells and route the change
$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def $(FLOW_DIR)/route.v $(FLOW_DIR)/scan_chains.txt \
    $(FLOW_DIR)/spare_cells_used.txt $(FLOW_DIR)/spare_cells_left.txt $(FLOW_DIR)/spare_registers.txt &: $(ECO2_BASE_DIR)/final.odb \
    eco2/change.tcl eco2/spare_map.tcl $(FLOW_SETTINGS) flow/util.tcl
	@mkdir -p $(FLOW_DIR)
	ECO_START=$(abspath $(ECO2_BASE_DIR)) $(call run_layout,eco2/change.tcl) 2>&1 | tee $(FLOW_DIR)/route.log

# Report the routed change on the extraction of its DEF
$(FLOW_DIR)/route_timing.log: $(FLOW_DIR)/route.odb $(foreach corner,SS TT FF,$(FLOW_DIR)/route_parasitics/$(corner).spef) eco/route_timing.tcl $(FLOW_SETTINGS) flow/util.tcl
	$(call run_layout,eco/route_timing.tcl) 2>&1 | tee $@.tmp && mv $@.tmp $@

ROUTE_LOG := $(FLOW_DIR)/route_timing.log
ROUTE_RESULT := $(ROUTE_LOG)

# Keep the routed change as the ECO stage
# Timing repair would add or resize cells, which a metal-only change must not, so the stage only times the
# change and passes it on.
ECO_SCRIPT := eco2/eco.tcl

# The floorplan check reads the change against the floorplan of release 1.2.
PLACED_DEF := $(FLOW_DIR)/route.def
FLOORPLAN_DEF := $(ECO2_BASE_DIR)/floorplan.def

# The scan shift check is also shown to fail on a used spare flop left off the chains.
SPARE_CELLS := yes

# Draw the spare cells that the change uses apart from those left
PICTURE_INPUTS := $(FLOW_DIR)/spare_cells_used.txt $(FLOW_DIR)/spare_cells_left.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/spare_cells_used.txt \
  -rd highlight_other=$(FLOW_DIR)/spare_cells_left.txt

# Compare the hand-off with release 1.2
# The LEF must equal the grade's, and the per-layer comparison of the two GDS files gives the masks that the
# change needs. A placed cell that differs fails the comparison, since the change is made in metal alone.
.PHONY: compare_release
compare_release: $(FLOW_DIR)/final.gds $(FLOW_DIR)/views/dpd.lef
	diff -q $(ECO2_BASE_DIR)/views/dpd.lef $(FLOW_DIR)/views/dpd.lef && echo "compare_release: LEF equal to release 1.2's"
	klayout -zz -r scripts/gds_layers.py -rd before=$(ECO2_BASE_DIR)/final.gds -rd after=$(FLOW_DIR)/final.gds \
	  | tee $(FLOW_DIR)/gds_layers.txt
	grep -q '^gds_layers: placed cells equal' $(FLOW_DIR)/gds_layers.txt

LEVEL_EXTRA := compare_release

# Name the spare flops for the equivalence search
# The checker pairs registers by the names that synthesis gave them, and the spare flops keep their own, so
# the change stage lists which register each spare flop holds and the search is told so. Nothing in the list
# is believed: the proof is the same.
EQ_REGISTER_NAMES := $(abspath $(FLOW_DIR)/spare_registers.txt)
