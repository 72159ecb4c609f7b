# Routing, ECO, fill and hand-off views

SHIFT_SDC := constraints/shift.sdc
LAYOUT_INPUTS := $(FLOW_SETTINGS) flow/util.tcl $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
LAYOUT_PICTURE := doc/layout.png

# Parasitics of the last sign-off run, which the ECO stage reads where they are newer than the routed database
ECO_PARASITICS ?= $(SIGNOFF_DIR)/dpd/parasitics

.PHONY: route eco final gds views picture clean_backend

route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(VIEWS_DIR)/dpd.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.lib)
picture: $(LAYOUT_PICTURE)

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/cts.odb $(LAYOUT_INPUTS) flow/route.tcl
	$(call run_layout,flow/route.tcl) 2>&1 | tee $(FLOW_DIR)/route.log

# Run the ECO stage again after a sign-off run with: make -W $(FLOW_DIR)/route.odb eco
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(LAYOUT_INPUTS) flow/eco.tcl
	SIGNOFF_PARASITICS=$(abspath $(ECO_PARASITICS)) $(call run_layout,flow/eco.tcl) 2>&1 | tee $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco.odb $(LAYOUT_INPUTS) flow/final.tcl
	$(call run_layout,flow/final.tcl) 2>&1 | tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_SETTINGS) flow/gds.tcl flow/gds.py
	tclsh flow/gds.tcl 2>&1 | tee $(FLOW_DIR)/gds.log

# Write the shared views in a session without a corner, and each corner's in a session of its own.
$(VIEWS_DIR)/dpd.lef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER= $(call run_layout,flow/views.tcl) 2>&1 | tee $(VIEWS_DIR)/views.log

$(VIEWS_DIR)/dpd_%.lib $(VIEWS_DIR)/dpd_%.spef &: $(FLOW_DIR)/final.odb $(FUNC_SDC) $(FLOW_SETTINGS) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl) 2>&1 | tee $(VIEWS_DIR)/views_$*.log

$(LAYOUT_PICTURE): $(FLOW_DIR)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd out=$@

clean_backend:
	rm -rf $(FLOW_DIR)/final.gds $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.rpt $(VIEWS_DIR)
