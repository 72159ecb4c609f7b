# Zeolite-DPD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Physical flow

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/func.sdc
export BUILD_DIR := $(abspath $(FLOW_DIR))

.PHONY: synth floorplan scan_swap pdn place clean_flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan_swap: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FUNC_SDC) $(FLOW_SETTINGS) tools/synth.tcl
	@mkdir -p $(FLOW_DIR)
	$(call synthesize,$@,$(FLOW_DIR),$(RTL_FILES)) 2>&1 | tee $(FLOW_DIR)/synth.log

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FUNC_SDC) $(FLOW_SETTINGS) flow/floorplan.tcl
	$(call run_layout,flow/floorplan.tcl) 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_SETTINGS) flow/scan_swap.tcl
	$(call run_layout,flow/scan_swap.tcl) 2>&1 | tee $(FLOW_DIR)/scan_swap.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb $(FLOW_SETTINGS) flow/pdn.tcl
	$(call run_layout,flow/pdn.tcl) 2>&1 | tee $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/pdn.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/place.tcl
	$(call run_layout,flow/place.tcl) 2>&1 | tee $(FLOW_DIR)/place.log

clean_flow:
	rm -rf $(FLOW_DIR)/synth.v $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/*.txt
