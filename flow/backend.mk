# Routing, ECO, fill and hand-off views

SHIFT_SDC := constraints/shift.sdc
LAYOUT_INPUTS := $(FLOW_SETTINGS) flow/util.tcl $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
LAYOUT_PICTURE ?= doc/layout.png
EXTRACT_CORNERS := SS TT FF
ROUTE_PARASITICS := $(EXTRACT_CORNERS:%=$(FLOW_DIR)/route_parasitics/%.spef)
FINAL_PARASITICS := $(EXTRACT_CORNERS:%=$(FLOW_DIR)/parasitics/%.spef)

# Extraction of a routed DEF by OpenROAD: route or final
extract_layout = EXTRACT_LAYOUT=$(1) openroad -exit -no_init flow/extract.tcl

.PHONY: route eco final parasitics gds views picture clean_backend

route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_paths.txt
parasitics: $(FINAL_PARASITICS)
gds: $(FLOW_DIR)/final.gds
views: $(VIEWS_DIR)/dpd.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/dpd_%.lib)
picture: $(LAYOUT_PICTURE)

# Extract the routed DEF as sign-off does
# The layout tool's own extractor reads about a tenth more capacitance than sign-off. OpenROAD's, with the
# via resistances set, writes the same SPEF as sign-off from the same DEF, so the ECO and the final timing
# read that.
$(ROUTE_PARASITICS) &: $(FLOW_DIR)/route.def $(FLOW_SETTINGS) flow/extract.tcl
	@mkdir -p $(FLOW_DIR)/route_parasitics
	$(call extract_layout,route) 2>&1 | tee $(FLOW_DIR)/route_parasitics/extract.log

# A level may give its own ECO stage.
ECO_SCRIPT ?= flow/eco.tcl
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(ROUTE_PARASITICS) $(LAYOUT_INPUTS) $(ECO_SCRIPT)
	$(call run_layout,$(ECO_SCRIPT)) 2>&1 | tee $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco.odb $(LAYOUT_INPUTS) flow/final.tcl
	$(call run_layout,flow/final.tcl) 2>&1 | tee $(FLOW_DIR)/final.log

$(FINAL_PARASITICS) &: $(FLOW_DIR)/final.def $(FLOW_SETTINGS) flow/extract.tcl
	@mkdir -p $(FLOW_DIR)/parasitics
	$(call extract_layout,final) 2>&1 | tee $(FLOW_DIR)/parasitics/extract.log

$(FLOW_DIR)/final_paths.txt $(FLOW_DIR)/final_electrical.txt &: $(FLOW_DIR)/final.odb $(FINAL_PARASITICS) $(LAYOUT_INPUTS) \
    flow/final_timing.tcl
	$(call run_layout,flow/final_timing.tcl) 2>&1 | tee $(FLOW_DIR)/final_timing.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_SETTINGS) flow/gds.tcl flow/gds.py
	tclsh flow/gds.tcl 2>&1 | tee $(FLOW_DIR)/gds.log

# Write the shared views in a session without a corner, and each corner's in a session of its own.
$(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd.gds $(VIEWS_DIR)/dpd.v &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v \
    $(FLOW_DIR)/final.gds $(FLOW_DIR)/scan_chains.txt $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER= $(call run_layout,flow/views.tcl) 2>&1 | tee $(VIEWS_DIR)/views.log

$(VIEWS_DIR)/dpd_%.lib $(VIEWS_DIR)/dpd_%.spef &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/parasitics/%.spef $(FUNC_SDC) $(FLOW_SETTINGS) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl) 2>&1 | tee $(VIEWS_DIR)/views_$*.log

$(LAYOUT_PICTURE): $(FLOW_DIR)/final.gds scripts/layout_picture.py $(PICTURE_INPUTS)
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd out=$@ $(PICTURE_OPTIONS)

clean_backend:
	rm -rf $(FLOW_DIR)/final.gds $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.rpt $(FLOW_DIR)/parasitics $(FLOW_DIR)/route_parasitics $(VIEWS_DIR)
