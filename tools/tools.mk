# Tool commands of the flow

# Synthesis
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Layout steps: $(call layout_step,SCRIPT,LOG)
layout_step = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Repair of the routed design, which the layout tool has as one command
export ROUTED_REPAIR_HOOK = tools/repair_routed.tcl

# Bound the tree builder's skew, which it otherwise spends on timing, and aim
# at sharp edges, which keeps the gated tree's routed insertion under its limit
export CTS_ARGS = -max_skew 0.4 -max_slew 0.08

# Cure the ECO's antennas with metal bridges alone, since the router's own cure adds diodes
export ECO_ROUTE_ARGS = -bridge_antennas

# Simulation in four states: $(call simulate,FILES,TOP,LOG)
simulate = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps $(1) --top $(2) 2>&1 | tee $(3)

# Equivalence with the RTL: $(call equivalence,NETLIST,FOLDER)
# Exit 0 when equal, EQUIV_DIFFERS_STATUS when a difference is proved, and 1
# on any other end, which gives no verdict.
equivalence = tclsh tools/eqcheck.tcl $(1) $(2)
EQUIV_DIFFERS_STATUS = 3
