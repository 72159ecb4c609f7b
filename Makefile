# Zeolite-DPD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Level
# LEVEL=eco1 builds the ECO of release 1.1 on the routed database of release 1.0, from a patched copy of
# the sources, in a build folder of its own. LEVEL=grade1600 builds the 1.6 GHz grade (release 1.2), and
# LEVEL=eco2 the grade with the direction of clipped codes (release 1.3), from synthesis on the grade's outline
# and pins. LEVEL=lane4 builds the four-lane derivative (release 1.4) on an outline of its own, and LEVEL=lp the
# low-power implementation of release 1.1's function (release 1.5) on release 1.0's outline and pins, and
# LEVEL=lp2 the same for lower power at full load (release 1.6). LEVEL=parity builds release 1.6 with
# parity-protected tables (release 1.7) on an outline of its own.
LEVEL ?= base
ifeq ($(LEVEL),eco1)
FLOW_DIR := build/eco1
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG := signoff/dpd_eco1.toml
SIGNOFF_DIR := build/signoff/eco1
LAYOUT_PICTURE := doc/layout_eco1.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := eco/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),grade1600)
FLOW_DIR := build/grade1600
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func_1600.sdc
LEVEL_SETTINGS := grade1600/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_1600.toml
SIGNOFF_DIR := build/signoff/grade1600
LAYOUT_PICTURE := doc/layout_1600.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := grade1600/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),eco2)
FLOW_DIR := build/eco2
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func_1600.sdc
LEVEL_SETTINGS := grade1600/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_1600_eco2.toml
SIGNOFF_DIR := build/signoff/eco2
LAYOUT_PICTURE := doc/layout_eco2.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := eco2/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),lane4)
FLOW_DIR := build/lane4
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
LEVEL_SETTINGS := lane4/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_4lane.toml
SIGNOFF_DIR := build/signoff/lane4
LAYOUT_PICTURE := doc/layout_4lane.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := lane4/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),lp)
FLOW_DIR := build/lp
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
LEVEL_SETTINGS := lp/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_lp.toml
SIGNOFF_DIR := build/signoff/lp
LAYOUT_PICTURE := doc/layout_lp.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := lp/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),lp2)
FLOW_DIR := build/lp2
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv)))
LEVEL_SETTINGS := lp2/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_lp2.toml
SIGNOFF_DIR := build/signoff/lp2
LAYOUT_PICTURE := doc/layout_lp2.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := lp2/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifeq ($(LEVEL),parity)
FLOW_DIR := build/parity
RTL_FILES := $(patsubst %,$(FLOW_DIR)/src/%,$(sort $(wildcard rtl/*.sv) rtl/parity_report.sv))
LEVEL_SETTINGS := parity/settings.tcl
SIGNOFF_CONFIG := signoff/dpd_parity.toml
SIGNOFF_DIR := build/signoff/parity
LAYOUT_PICTURE := doc/layout_parity.png
CHECKS_DIR := $(FLOW_DIR)/checks
EQ_DIR := $(FLOW_DIR)/eq
export DESIGN_JSON := parity/design.json
XCHECK_BENCH := $(FLOW_DIR)/src/tb/dpd_xcheck_tb.sv
else ifneq ($(LEVEL),base)
$(error LEVEL is base, eco1, grade1600, eco2, lane4, lp, lp2 or parity)
endif

# Physical flow

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
LEVEL_SETTINGS ?=
FLOW_SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS)
export BUILD_DIR := $(abspath $(FLOW_DIR))
export FUNC_SDC LEVEL_SETTINGS

.PHONY: synth floorplan scan_swap pdn global_place stitch place cts clean_flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan_swap: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
stitch: $(FLOW_DIR)/stitch.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FUNC_SDC) $(FLOW_SETTINGS) tools/synth.tcl
	@mkdir -p $(FLOW_DIR)
	$(call synthesize,$@,$(FLOW_DIR),$(RTL_FILES)) 2>&1 | tee $(FLOW_DIR)/synth.log

ifeq ($(LEVEL),eco1)
include eco/eco1.mk
else
ifeq ($(LEVEL),grade1600)
include grade1600/grade.mk
endif
ifeq ($(LEVEL),eco2)
include eco2/eco2.mk
endif
ifeq ($(LEVEL),lane4)
include lane4/lane4.mk
endif
ifeq ($(LEVEL),lp)
include lp/lp.mk
endif
ifeq ($(LEVEL),lp2)
include lp2/lp2.mk
endif
ifeq ($(LEVEL),parity)
include parity/parity.mk
endif
$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/synth.v $(FUNC_SDC) $(FLOW_SETTINGS) flow/floorplan.tcl
	$(call run_layout,flow/floorplan.tcl) 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_SETTINGS) flow/scan_swap.tcl
	$(call run_layout,flow/scan_swap.tcl) 2>&1 | tee $(FLOW_DIR)/scan_swap.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb $(FLOW_SETTINGS) flow/pdn.tcl
	$(call run_layout,flow/pdn.tcl) 2>&1 | tee $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/pdn.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/global_place.tcl
	$(call run_layout,flow/global_place.tcl) 2>&1 | tee $(FLOW_DIR)/global_place.log

$(FLOW_DIR)/stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/global_place.odb $(FLOW_SETTINGS) flow/scan_stitch.tcl
	$(call run_layout,flow/scan_stitch.tcl) 2>&1 | tee $(FLOW_DIR)/stitch.log

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/stitch.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/place.tcl \
    flow/spares.tcl
	$(call run_layout,flow/place.tcl) 2>&1 | tee $(FLOW_DIR)/place.log

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/place.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/cts.tcl
	$(call run_layout,flow/cts.tcl) 2>&1 | tee $(FLOW_DIR)/cts.log

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/cts.odb $(FLOW_SETTINGS) flow/util.tcl $(FUNC_SDC) \
    constraints/shift.sdc flow/route.tcl
	$(call run_layout,flow/route.tcl) 2>&1 | tee $(FLOW_DIR)/route.log
endif

include flow/backend.mk

clean_flow:
	rm -rf $(FLOW_DIR)/synth.v $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/*.txt

# Sign-off and own checks

SIGNOFF_CONFIG ?= signoff/dpd.toml
SIGNOFF_DIR ?= build/signoff
PLACED_DEF ?= $(FLOW_DIR)/place.def
FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def

.PHONY: bench mutants coverage early check_floorplan check_floorplan_fault check_route check_route_fault ci

# The ECO level runs on its patched copy of the sources, which BENCH_INPUTS names there.
BENCH_INPUTS ?=

bench: $(BENCH_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants: $(BENCH_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/mutants

coverage: $(BENCH_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_DIR)/coverage

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

check_floorplan: $(PLACED_DEF)
	START_DEF=$(FLOORPLAN_DEF) DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep '^check_floorplan' | tee $(FLOW_DIR)/check_floorplan.txt

# Turn one west bank to face away from its lane in a copy of the placed DEF, and expect the check to fail.
check_floorplan_fault: $(PLACED_DEF)
	scripts/make_bad_def.sh $(PLACED_DEF) $(FLOW_DIR)/bad_orient.def
	if START_DEF=$(FLOORPLAN_DEF) DEF=$(FLOW_DIR)/bad_orient.def openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep '^check_floorplan' ; then \
	  echo "check_floorplan_fault: the check passed a bad floorplan" ; exit 1 ; \
	else echo "check_floorplan_fault: the check failed the bad floorplan, as it must" ; fi

# Hold the routed slack and the router's count to the open items
# The judgement is taken after the ECO stage, which mends the last hold misses on the routed database
# and routes the nets that it touches again, because that database is the one that the flow hands on.
# The stage reports only when it changes something, so its log is read after the route stage's, and
# the last report stands.
ROUTE_LOG ?= $(FLOW_DIR)/route.log
ROUTE_LOGS ?= $(ROUTE_LOG) $(FLOW_DIR)/eco.log
ROUTE_RESULT ?= $(FLOW_DIR)/eco.odb
check_route: $(ROUTE_RESULT)
	python3 scripts/check_route.py $(ROUTE_LOGS) signoff/pending

# Turn one routed hold slack negative in a copy of the logs, and expect the check to fail.
check_route_fault: $(ROUTE_RESULT)
	cat $(ROUTE_LOGS) | sed -E '/^(route|eco): func_FF /s/hold worst +[-0-9.]+/hold worst   -12.5/' > $(FLOW_DIR)/bad_route.log
	if python3 scripts/check_route.py $(FLOW_DIR)/bad_route.log signoff/pending ; then \
	  echo "check_route_fault: the check passed a negative hold slack" ; exit 1 ; \
	else echo "check_route_fault: the check failed the negative hold slack, as it must" ; fi

# Compare the timing views with the level's own timing at its ports
VIEW_CHECK_DIR := $(FLOW_DIR)/views_check
VIEW_OPTIMISTIC_PS := 2
VIEW_PESSIMISTIC_PS := 25
check_views_command = python3 scripts/check_views.py --views $(VIEWS_DIR) --optimistic $(VIEW_OPTIMISTIC_PS) \
  --pessimistic $(VIEW_PESSIMISTIC_PS)

.PHONY: check_views check_views_fault

check_views:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(check_views_command) --work $(VIEW_CHECK_DIR) 2>&1 | tee $(VIEW_CHECK_DIR)/check_views.log

# Take 30 ps off the latest clock-to-output of dac_data[0] in a copy of the SS view, and expect the check to fail
# on that arc.
check_views_fault:
	@mkdir -p $(VIEW_CHECK_DIR)_fault
	python3 scripts/check_views.py bad_lib $(VIEWS_DIR)/dpd_SS.lib $(VIEW_CHECK_DIR)_fault/dpd_SS.lib 'dac_data[0]' -30
	@if $(check_views_command) --work $(VIEW_CHECK_DIR)_fault --corners SS --lib SS=$(VIEW_CHECK_DIR)_fault/dpd_SS.lib \
	    > $(VIEW_CHECK_DIR)_fault/check_views.log 2>&1 ; then \
	  grep '^check_views:' $(VIEW_CHECK_DIR)_fault/check_views.log ; \
	  echo "check_views_fault: the check passed a bad view" ; exit 1 ; \
	fi
	@grep 'FAIL  SS/clock_to_output_max/dac_data\[0\] ' $(VIEW_CHECK_DIR)_fault/check_views.log || \
	  { grep '^check_views:' $(VIEW_CHECK_DIR)_fault/check_views.log ; \
	    echo "check_views_fault: the check failed, but not on the changed arc" ; exit 1 ; }
	@echo "check_views_fault: the check failed the changed arc, as it must"

# Release 1.1: the ECO level, after the routed database of release 1.0
ECO_MAKE := $(MAKE) --no-print-directory LEVEL=eco1
.PHONY: eco1_bench eco1_route eco1_equivalence

eco1_bench:
	$(ECO_MAKE) bench

eco1_route: final
	$(ECO_MAKE) route check_route

eco1_equivalence: eco1_route
	$(ECO_MAKE) equivalence EQ_NETLIST=$(abspath build/eco1/route.v)

# Release 1.2: the 1.6 GHz grade, implemented again from release 1.1's sources on release 1.0's outline and pins
GRADE_MAKE := $(MAKE) --no-print-directory LEVEL=grade1600
.PHONY: grade1600_bench grade1600_route grade1600_early grade1600_equivalence

grade1600_bench:
	$(GRADE_MAKE) bench

grade1600_route: floorplan
	$(GRADE_MAKE) route check_route

grade1600_early: floorplan
	$(GRADE_MAKE) early

grade1600_equivalence: grade1600_route
	$(GRADE_MAKE) final equivalence

# Release 1.3: the direction of clipped codes on the 1.6 GHz grade, from synthesis on the grade's outline and pins
ECO2_MAKE := $(MAKE) --no-print-directory LEVEL=eco2
.PHONY: eco2_bench eco2_route eco2_early eco2_equivalence

eco2_bench:
	$(ECO2_MAKE) bench

eco2_route: floorplan
	$(ECO2_MAKE) route check_route

eco2_early: floorplan
	$(ECO2_MAKE) early

eco2_equivalence: eco2_route
	$(ECO2_MAKE) final equivalence

# Release 1.4: the four-lane derivative, from synthesis on an outline of its own
LANE4_MAKE := $(MAKE) --no-print-directory LEVEL=lane4
.PHONY: lane4_bench lane4_mutants lane4_coverage lane4_route lane4_early lane4_floorplan lane4_equivalence

lane4_bench:
	$(LANE4_MAKE) bench

lane4_mutants:
	$(LANE4_MAKE) mutants

lane4_coverage:
	$(LANE4_MAKE) coverage

lane4_route:
	$(LANE4_MAKE) route check_route

lane4_early:
	$(LANE4_MAKE) early

lane4_floorplan:
	$(LANE4_MAKE) check_floorplan check_floorplan_fault

lane4_equivalence: lane4_route
	$(LANE4_MAKE) final equivalence

# Release 1.5: release 1.1's function implemented again for lower power, on release 1.0's outline and pins
LP_MAKE := $(MAKE) --no-print-directory LEVEL=lp
.PHONY: lp_bench lp_mutants lp_coverage lp_route lp_early lp_floorplan lp_equivalence

lp_bench:
	$(LP_MAKE) bench

lp_mutants:
	$(LP_MAKE) mutants

lp_coverage:
	$(LP_MAKE) coverage

lp_route: floorplan
	$(LP_MAKE) route check_route

lp_early: floorplan
	$(LP_MAKE) early

lp_floorplan: floorplan
	$(LP_MAKE) check_floorplan check_floorplan_fault

lp_equivalence: lp_route
	$(LP_MAKE) final equivalence

# Release 1.6: release 1.5 implemented again for lower power at full load, on release 1.0's outline and pins
LP2_MAKE := $(MAKE) --no-print-directory LEVEL=lp2
.PHONY: lp2_bench lp2_mutants lp2_coverage lp2_route lp2_early lp2_floorplan lp2_equivalence

lp2_bench:
	$(LP2_MAKE) bench

lp2_mutants:
	$(LP2_MAKE) mutants

lp2_coverage:
	$(LP2_MAKE) coverage

lp2_route: floorplan
	$(LP2_MAKE) route check_route

lp2_early: floorplan
	$(LP2_MAKE) early

lp2_floorplan: floorplan
	$(LP2_MAKE) check_floorplan check_floorplan_fault

lp2_equivalence: lp2_route
	$(LP2_MAKE) final equivalence

# Release 1.7: release 1.6 with parity-protected tables, from synthesis on an outline of its own
PARITY_MAKE := $(MAKE) --no-print-directory LEVEL=parity
.PHONY: parity_bench parity_mutants parity_coverage parity_route parity_early parity_floorplan parity_equivalence

parity_bench:
	$(PARITY_MAKE) bench

parity_mutants:
	$(PARITY_MAKE) mutants

parity_coverage:
	$(PARITY_MAKE) coverage

parity_route:
	$(PARITY_MAKE) route check_route

parity_early:
	$(PARITY_MAKE) early

parity_floorplan:
	$(PARITY_MAKE) check_floorplan check_floorplan_fault

parity_equivalence: parity_route
	$(PARITY_MAKE) final equivalence

# Generate the pin order again from release 1.0's floorplan and compare it with the committed file
.PHONY: parity_pin_order
parity_pin_order: floorplan
	python3 scripts/pin_order.py build/flow/floorplan.def > build/parity_pin_order.tcl
	diff parity/pin_order.tcl build/parity_pin_order.tcl
	@echo "parity_pin_order: parity/pin_order.tcl matches release 1.0's floorplan"

# Sign-off's power and static drop over the window of full traffic, on the layouts of releases 1.1 and 1.5
.PHONY: lp2_baselines
lp2_baselines:
	signoff run signoff/dpd_lp2.toml --only power,ir -D layout=build/lp -D sources=lp --out build/signoff/lp2_base_lp
	signoff run signoff/dpd_lp2.toml --only power,ir -D layout=build/eco1 -D sources=eco \
	  --out build/signoff/lp2_base_eco1

ci: bench mutants coverage place early check_floorplan check_floorplan_fault final check_route check_route_fault \
  equivalence eco1_bench eco1_route eco1_equivalence grade1600_bench grade1600_route grade1600_early \
  grade1600_equivalence eco2_bench eco2_route eco2_early eco2_equivalence lane4_bench lane4_mutants lane4_coverage \
  lane4_route lane4_early lane4_floorplan lane4_equivalence lp_bench lp_route lp_early lp_floorplan lp_equivalence \
  lp2_bench lp2_route lp2_early lp2_floorplan lp2_equivalence parity_bench parity_mutants parity_coverage parity_route \
  parity_early parity_floorplan parity_equivalence

# Whole sign-off of one level: the layout to GDS and views, the sign-off command, then the own checks, the
# floorplan check and the views check. SIGNOFF_ARGS=--record writes the run's figures as the new record.
.PHONY: signoff signoff_level
SIGNOFF_ARGS ?=

signoff_level: gds final views picture $(SIGNOFF_INPUTS)
	status=0 ; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1 ; \
	for check in own_checks check_floorplan check_views $(LEVEL_EXTRA) ; do $(MAKE) $$check || status=1 ; done ; \
	exit $$status

# Every level: release 1.0, then its ECO (release 1.1), then the 1.6 GHz grade (release 1.2) and release 1.3
# on its outline and pins, then the four-lane derivative (release 1.4), the two low-power implementations (releases
# 1.5 and 1.6) and the parity-protected part (release 1.7)
signoff:
	status=0 ; $(MAKE) signoff_level || status=1 ; $(ECO_MAKE) signoff_level || status=1 ; \
	$(GRADE_MAKE) signoff_level || status=1 ; $(ECO2_MAKE) signoff_level || status=1 ; \
	$(LANE4_MAKE) signoff_level || status=1 ; $(LP_MAKE) signoff_level || status=1 ; \
	$(LP2_MAKE) signoff_level || status=1 ; $(PARITY_MAKE) signoff_level || status=1 ; exit $$status

include scripts/checks.mk
include tools/equiv.mk
