# Team tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: netlist, report folder, sources
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3)

# Layout: one flow script in a fresh session
run_layout = $(LAYPNR) -exit $(1)

# Clock tree options of the layout tool's own
# Bound the skew, which the tree builder otherwise spends on setup timing, and make no copies of clock gates.
export CTS_ARGS ?= -max_skew 40 -no_gate_clones

# Simulation: file list, top module, seed
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Equivalence: job file
prove_equal = $(EQCHECK) --config $(1)

# Simulation of a netlist with the kit's cell models: file list, top module, seed
simulate_netlist = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed $(3)
