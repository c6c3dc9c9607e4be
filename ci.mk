# Checks and continuous integration of nzega_meu

SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
CI_DIR ?= build/ci

# Pass every folder to the inner make, because flow.mk exports them and the
# values of this call would otherwise win over the new BUILD_DIR.
CI_MAKE = $(MAKE) BUILD_DIR=$(CI_DIR) SYNTH_DIR=$(CI_DIR)/synth LAYOUT_DIR=$(CI_DIR)/layout NETLIST=$(CI_DIR)/synth/$(DESIGN_TOP).v

# Equivalence settings
# The netlist is compared in functional mode, with scan_en held low. The RTL
# ties the scan outputs low until the chains are stitched, so they are left out
# of both sides.
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_CLOCKS ?= clk hclk
EQUIV_HOLD ?= scan_en=0
EQUIV_CUT_PORTS ?= scan_out
EQUIV_WALL_S ?= 1200

export EQUIV_CLOCKS EQUIV_HOLD EQUIV_CUT_PORTS EQUIV_WALL_S

.PHONY: equiv equiv_synth equiv_release_differs equiv_revision_differs equiv_no_verdict check_route ci

# Prove the routed base netlist equal to the RTL of its revision
equiv: $(LAYOUT_DIR)/8_final.odb
	EQUIV_PARAMETERS=REVISION=$(BASE_REVISION) $(call equivalence,$(LAYOUT_DIR)/8_final.v,$(EQUIV_DIR)/final)

# Prove the synthesized base netlist equal to the RTL of its revision
equiv_synth: $(NETLIST)
	EQUIV_PARAMETERS=REVISION=$(BASE_REVISION) $(call equivalence,$(NETLIST),$(EQUIV_DIR)/synth)

# $(call equiv_differs,SETTINGS,NETLIST,FOLDER,LABEL): pass only when the
# equivalence run with the environment SETTINGS proves a difference, which has
# an exit status of its own; no answer fails
define equiv_differs
	mkdir -p $(3)
	status=0; $(1) $(call equivalence,$(2),$(3)) > $(3).log 2>&1 || status=$$?; \
	if [ $$status -eq $(EQUIV_DIFFERS_STATUS) ]; then \
		echo "$(4) differs, as it must"; \
	else \
		tail -5 $(3).log; echo "FAIL: no difference proved (exit $$status), see $(3).log"; exit 1; \
	fi
endef

# Release 1.2's base netlist must differ from the RTL of revision 2, which
# release 1.3's fixed netlists equal: the proof has to end with a difference
equiv_release_differs: $(LAYOUT_DIR)/8_final.odb $(FIX_NETLIST)
	$(call equiv_differs,SYNTH_DIR=$(FIX_SYNTH_DIR) EQUIV_PARAMETERS=REVISION=2,$(LAYOUT_DIR)/8_final.v,$(EQUIV_DIR)/release_differs,release 1.2's base netlist against revision 2)

# The base netlist of revision 2 must differ from the RTL of revision 1, so
# that the revision setting is seen to reach the proof
equiv_revision_differs: $(LAYOUT_DIR)/8_final.odb
	$(call equiv_differs,EQUIV_PARAMETERS=REVISION=1,$(LAYOUT_DIR)/8_final.v,$(EQUIV_DIR)/revision_differs,the base netlist against revision 1)

# An equivalence run cut off at one second gives no verdict: neither equal nor a proved difference
equiv_no_verdict: $(NETLIST)
	mkdir -p $(EQUIV_DIR)
	status=0; EQUIV_WALL_S=1 EQUIV_PARAMETERS=REVISION=$(BASE_REVISION) $(call equivalence,$(NETLIST),$(EQUIV_DIR)/no_verdict) \
		> $(EQUIV_DIR)/no_verdict.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne $(EQUIV_DIFFERS_STATUS) ]; then \
		echo "a run cut off at 1 s ends with exit $$status, no verdict, as it must"; \
	else \
		tail -5 $(EQUIV_DIR)/no_verdict.log; echo "FAIL: a run cut off at 1 s ended with exit $$status"; exit 1; \
	fi

# Hold the routed layout to the router's checks, its supplies and its slack
check_route: $(LAYOUT_DIR)/8_final.odb
	$(call layout_step,scripts/check_route.tcl,$(LAYOUT_DIR)/logs/check_route.log)

# Run every check of a landing from an empty build folder
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@echo "ci: ECO limits against the locked limits"
	$(MAKE) check_eco_limits
	@echo "ci: function, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_function
	@echo "ci: layout through detailed routing, with the placement check"
	$(CI_MAKE) place final
	@echo "ci: constraints and taps of the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DIR)/layout/5_place.def --out $(CI_DIR)/signoff_early
	@echo "ci: routing and slack"
	$(CI_MAKE) check_route
	@echo "ci: reach of the spare cells"
	$(CI_MAKE) CHECK_DIR=$(CI_DIR)/checks check_spares
	@echo "ci: equivalence of the synthesized and routed netlists with the RTL"
	$(CI_MAKE) equiv_synth equiv
	@echo "ci: equivalence runs that must end in a proved difference and in no verdict"
	$(CI_MAKE) equiv_revision_differs equiv_no_verdict
	@echo "ci: two-port wrapper unit testbench and its write-flag mutant"
	$(CI_MAKE) sram_ports mutant_sram_write
	@echo "ci: register file unit testbenches, resets across the configuration take and a report, the handshakes and their mutants"
	$(CI_MAKE) regfile_resets
	$(CI_MAKE) regfile_handshakes
	$(CI_MAKE) mutants_regfile_handshakes
	@echo "ci: configuration take testbench, APPLY across a dwell's first sample, and the mutants of the take"
	$(CI_MAKE) config_take mutants_config_take
	@echo "ci: mutants of the revision 2 changes"
	$(CI_MAKE) mutants_revision2
	@echo "ci: mutants of the clock gate enables"
	$(CI_MAKE) mutants_gates
	@echo "ci: all passed"
