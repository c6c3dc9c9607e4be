# Moment bus ECO of nzega_meu, on the routed database

ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SDC ?= eco/constraints/nzega_meu_flow.sdc
ECO_THREADS ?= 2

export ECO_DIR ECO_SDC

.PHONY: eco eco_gds equiv_eco

eco: $(ECO_DIR)/8_final.odb
eco_gds: $(ECO_DIR)/$(DESIGN_TOP).gds

# Pin the ECO's own thread count, so that it repeats exactly. The setting is
# private, because the base layout steps that it depends on must keep theirs.
$(ECO_DIR)/8_final.odb: private THREADS = $(ECO_THREADS)
$(ECO_DIR)/8_final.odb: $(LAYOUT_DIR)/8_final.odb $(call stamp,eco,eco/eco.tcl $(wildcard eco/constraints/*.sdc) $(FLOW_COMMON) $(CONSTRAINTS))
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call layout_step,eco/eco.tcl,$(ECO_DIR)/logs/eco.log)

# Merge the ECO layout with the cells' layouts
$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/8_final.odb $(call stamp,eco_gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_dir=$(ECO_DIR)

# Prove the ECO netlist equal to the frozen RTL
equiv_eco: $(ECO_DIR)/8_final.odb
	$(call equivalence,$(ECO_DIR)/8_final.v,$(EQUIV_DIR)/eco)

# Sign-off limits of the ECO revision
ECO_LIMITS := signoff/$(DESIGN_TOP)_eco.limits.toml
LOCKED_LIMITS := signoff/$(DESIGN_TOP).limits.toml

.PHONY: eco_limits check_eco_limits

# Write them from the locked limits
eco_limits:
	python3 scripts/eco_limits.py --locked $(LOCKED_LIMITS) --output $(ECO_LIMITS)

# Fail where the committed ECO limits are not those that the locked limits give
check_eco_limits:
	python3 scripts/eco_limits.py --check --locked $(LOCKED_LIMITS) --output $(ECO_LIMITS)
