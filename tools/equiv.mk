# Equivalence of the routed netlist

EQ_DIR ?= build/eq
EQ_RUN_DIR := $(EQ_DIR)/run
EQ_STAGES := $(EQ_DIR)/synth/stages
EQ_REFERENCE := $(EQ_DIR)/ref/ref.v
EQ_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs SS]' | tclsh)

# Name the routed netlist by its full path, which no rule of the flow matches, so that the proof never
# starts a flow stage.
EQ_NETLIST ?= $(abspath $(FLOW_DIR)/final.v)

.PHONY: equivalence

# Synthesize again with stages
# The stages only guide the search, so stale ones can slow the proof but never pass a wrong netlist.
$(EQ_STAGES)/ladder.txt: $(RTL_FILES) $(FUNC_SDC) $(FLOW_SETTINGS) tools/synth.tcl tools/synth_stages.tcl
	@echo "eqcheck: synthesizing with stages in $(EQ_DIR)/synth"
	rm -rf $(EQ_STAGES) && mkdir -p $(EQ_DIR)/synth
	$(call synthesize_stages,$(EQ_STAGES),$(EQ_DIR)/synth/synth.v,$(EQ_DIR)/synth,$(RTL_FILES)) > $(EQ_DIR)/synth/synth.log 2>&1
	@test -f $@

# Write the reference
$(EQ_REFERENCE): $(RTL_FILES) $(FLOW_SETTINGS) tools/tools.mk
	@echo "eqcheck: writing the reference $@"
	@mkdir -p $(dir $@)
	$(call equiv_reference,$@,$(EQ_LIBS),$(RTL_FILES)) > $(EQ_DIR)/ref/ref.log 2>&1

# Prove the routed netlist against the reference
# The checker also refuses inputs in its working folder, so they are copied one folder below it.
# A level whose layout gives some registers other names lists them in EQ_REGISTER_NAMES (synthesized name,
# then layout name, a line each), and the copy of the stage ladder takes those names to guide the search.
equivalence: $(EQ_REFERENCE) $(EQ_STAGES)/ladder.txt $(EQ_NETLIST) tools/equiv_job.tcl design.json $(EQ_REGISTER_NAMES)
	@echo "eqcheck: proving $(EQ_NETLIST) in $(EQ_RUN_DIR)"
	rm -rf $(EQ_RUN_DIR) && mkdir -p $(EQ_RUN_DIR)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(EQ_NETLIST) $(EQ_RUN_DIR)/in/
	cp -r $(EQ_STAGES) $(EQ_RUN_DIR)/in/stages
	$(if $(EQ_REGISTER_NAMES),python3 tools/ladder_names.py $(EQ_RUN_DIR)/in/stages/ladder.txt $(EQ_REGISTER_NAMES))
	$(call equiv_job,$(EQ_RUN_DIR)/job.yaml,in/ref.v,in/$(notdir $(EQ_NETLIST)),in/stages)
	$(call prove_equal,$(EQ_RUN_DIR)/job.yaml) 2>&1 | tee $(EQ_RUN_DIR)/eqcheck.out | grep --line-buffered -E 'Verdict|diagnosis|at work'
