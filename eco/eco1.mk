# ECO 1: clipped-code event on the routed database of release 1.0

ECO_BASE_DIR := build/flow
ECO_SOURCE_DIR := $(FLOW_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_APPLIED := $(ECO_SOURCE_DIR)/applied
ECO_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs SS]' | tclsh)

# Apply the patches to a copy of the released sources
$(ECO_APPLIED): $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	for patch_file in $(ECO_PATCHES) ; do \
	  patch --directory=$(ECO_SOURCE_DIR) --strip=1 --forward --no-backup-if-mismatch < $$patch_file || exit 1 ; \
	done
	touch $@

$(RTL_FILES) $(ECO_SOURCE_DIR)/tb/dpd_xcheck_tb.sv: $(ECO_APPLIED) ;

BENCH_INPUTS := $(ECO_APPLIED)

# Find the patch
# The cones of new and changed registers come from the patched RTL's synthesis, cut wherever the routed
# netlist of release 1.0 already holds a net of the same function. Matches over up to 28 sources are proved
# over all their values, which lets the AHB read decodes, whose random signatures are nearly constant, be
# reused as well.
$(FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/eco_patch.txt &: $(ECO_BASE_DIR)/final.v $(FLOW_DIR)/synth.v scripts/eco_patch.py \
    $(FLOW_SETTINGS)
	python3 scripts/eco_patch.py --old $(ECO_BASE_DIR)/final.v --new $(FLOW_DIR)/synth.v \
	  $(addprefix --lib ,$(ECO_LIBS)) --prefix eco1 --exhaustive-limit 28 --edits $(FLOW_DIR)/eco_edits.tcl \
	  --report $(FLOW_DIR)/eco_patch.txt 2>&1 | tee $(FLOW_DIR)/eco_patch.log

# Make the change and route it
$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def $(FLOW_DIR)/route.v $(FLOW_DIR)/scan_chains.txt &: \
    $(ECO_BASE_DIR)/final.odb $(FLOW_DIR)/eco_edits.tcl eco/change.tcl $(FLOW_SETTINGS) flow/util.tcl \
    $(FUNC_SDC) constraints/shift.sdc
	ECO_START=$(abspath $(ECO_BASE_DIR)) ECO_EDITS=$(abspath $(FLOW_DIR)/eco_edits.tcl) \
	  $(call run_layout,eco/change.tcl) 2>&1 | tee $(FLOW_DIR)/route.log

# Report the routed change on the extraction of its DEF
$(FLOW_DIR)/route_timing.log: $(FLOW_DIR)/route.odb $(foreach corner,SS TT FF,$(FLOW_DIR)/route_parasitics/$(corner).spef) eco/route_timing.tcl $(FLOW_SETTINGS) flow/util.tcl
	$(call run_layout,eco/route_timing.tcl) 2>&1 | tee $@.tmp && mv $@.tmp $@

ROUTE_LOG := $(FLOW_DIR)/route_timing.log
ROUTE_LOGS := $(ROUTE_LOG)
ROUTE_RESULT := $(ROUTE_LOG)

# The floorplan check reads the ECO's routed placement against the floorplan of release 1.0.
PLACED_DEF := $(FLOW_DIR)/route.def
FLOORPLAN_DEF := $(ECO_BASE_DIR)/floorplan.def

# Draw the cells that the ECO added in a colour of their own
$(FLOW_DIR)/cells_added.txt: $(FLOW_DIR)/final.def $(ECO_BASE_DIR)/final.def
	python3 scripts/def_cells.py added $(ECO_BASE_DIR)/final.def $(FLOW_DIR)/final.def > $@

PICTURE_INPUTS := $(FLOW_DIR)/cells_added.txt
PICTURE_OPTIONS := -rd def=$(FLOW_DIR)/final.def -rd highlight=$(FLOW_DIR)/cells_added.txt

# Released runs on the ECO's netlist
# The twelve runs of release 1.0's bench, unchanged, on the final netlist of the ECO. A run passes when the
# bench prints BENCH PASS as its last word on the matter and never BENCH FAIL.
LEVEL_CHECKS := released_runs
RELEASED_DIR = $(CHECKS_DIR)/released
RELEASED_FILES := $(shell DESIGN_JSON=design.json python3 scripts/bench_files.py netlist)
RELEASED_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

# Run the released bench on a netlist: netlist, folder
define released_run
	@mkdir -p $(2)
	@status=0 ; \
	for test in $(RELEASED_RUNS) ; do \
	  printf '%s\n' $(KIT_CELLS) $(RELEASED_FILES) $(1) +test=$$test > $(2)/$$test.f ; \
	  $(call simulate_netlist,$(2)/$$test.f,$(BENCH_TOP),1) > $(2)/$$test.log 2>&1 ; \
	  if grep -q 'BENCH FAIL' $(2)/$$test.log || ! grep -q 'BENCH PASS' $(2)/$$test.log ; then \
	    echo "released_runs: FAIL  run/$$test  $$(grep -m1 'BENCH FAIL\|Error\|error' $(2)/$$test.log)" ; status=1 ; \
	  else \
	    echo "released_runs: pass  run/$$test  the released bench passes on $(notdir $(1))" ; \
	  fi ; \
	done ; \
	exit $$status
endef

released_runs: $(KIT_CELLS)
	$(call released_run,$(FINAL_NETLIST),$(RELEASED_DIR))

# Leave dac_valid undriven in a copy of the netlist.
released_runs_fault: $(KIT_CELLS)
	@mkdir -p $(RELEASED_DIR)_fault
	python3 scripts/make_bad_inputs.py netlist_cut $(FINAL_NETLIST) $(RELEASED_DIR)_fault/final.v output dac_valid
	$(call expect_failure,released_runs,run/workload,$(CHECK_MAKE) released_runs_fault_run RELEASED_RUNS=workload)

.PHONY: released_runs released_runs_fault released_runs_fault_run
released_runs_fault_run:
	$(call released_run,$(RELEASED_DIR)_fault/final.v,$(RELEASED_DIR)_fault)
