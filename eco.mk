# Moment bus ECO of nzega_meu, and release 1.3's fix of revision 2 on release 1.2's base

ECO_DIR ?= $(BUILD_DIR)/eco
ECO_THREADS ?= 2

export ECO_DIR ECO_SDC

.PHONY: fix fix_gds equiv_fix

fix: $(FIX_DIR)/8_final.odb
fix_gds: $(FIX_DIR)/$(DESIGN_TOP).gds

# Make the three changes of revision 2 from the base's spare cells, in the
# metal and via layers alone, at the ECO's pinned thread count
$(FIX_DIR)/8_final.odb: private THREADS = $(ECO_THREADS)
$(FIX_DIR)/8_final.odb: $(LAYOUT_DIR)/8_final.odb $(call stamp,fix,eco/fix.tcl eco/spare_edit.tcl flow/corners.tcl flow/extract.tcl flow/final_report.tcl $(ECO_CONSTRAINTS) $(FLOW_COMMON) $(CONSTRAINTS),ECO_ROUTE_ARGS=$(ECO_ROUTE_ARGS))
	mkdir -p $(FIX_DIR)/logs $(FIX_DIR)/reports
	SDC_FLOW=$(FIX_SDC) $(call layout_step,eco/fix.tcl,$(FIX_DIR)/logs/fix.log)
	LAYOUT_DIR=$(FIX_DIR) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(FIX_DIR)/logs/8_extract.log flow/extract.tcl
	LAYOUT_DIR=$(FIX_DIR) SDC_FLOW=$(FIX_SDC) $(call layout_step,flow/final_report.tcl,$(FIX_DIR)/logs/8_report.log)

# Time the changed paths of both fixed revisions, setup at the slow corner and
# hold at the fast one, with the parasitics that sign-off extracts
.PHONY: fix_paths
fix_paths: $(FIX_DIR)/8_final.odb $(ECO_DIR)/8_final.odb
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
		LAYOUT_DIR=$(FIX_DIR) PATHS_CORNER=$$corner PATHS_SDC=$(FIX_SDC_FUNC) \
			$(call layout_step,scripts/fix_paths.tcl,$(CHECK_DIR)/fix_paths_base_$$corner.log) || exit 1; \
		LAYOUT_DIR=$(ECO_DIR) PATHS_CORNER=$$corner PATHS_SDC=$(ECO_SDC_FUNC) \
			$(call layout_step,scripts/fix_paths.tcl,$(CHECK_DIR)/fix_paths_eco_$$corner.log) || exit 1; \
	done
	grep -h '^changed path' $(CHECK_DIR)/fix_paths_*.log

# Merge the fixed layout with the cells' layouts
$(FIX_DIR)/$(DESIGN_TOP).gds: $(FIX_DIR)/8_final.odb $(call stamp,fix_gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_dir=$(FIX_DIR)

# Prove the fixed netlist equal to the RTL of revision 2
equiv_fix: $(FIX_DIR)/8_final.odb $(FIX_NETLIST)
	SYNTH_DIR=$(FIX_SYNTH_DIR) EQUIV_PARAMETERS=REVISION=2 $(call equivalence,$(FIX_DIR)/8_final.v,$(EQUIV_DIR)/fix)

.PHONY: eco eco_gds equiv_eco

eco: $(ECO_DIR)/8_final.odb
eco_gds: $(ECO_DIR)/$(DESIGN_TOP).gds

# Pin the ECO's own thread count, so that it repeats exactly. The setting is
# private, because the base layout steps that it depends on must keep theirs.
# The moment bus ECO starts from the base that the release ships.
$(ECO_DIR)/8_final.odb: private THREADS = $(ECO_THREADS)
$(ECO_DIR)/8_final.odb: $(SHIP_DIR)/8_final.odb $(call stamp,eco,eco/eco.tcl eco/spare_edit.tcl flow/moment_bus.tcl flow/corners.tcl flow/extract.tcl flow/final_report.tcl $(ECO_CONSTRAINTS) $(FLOW_COMMON) $(CONSTRAINTS),ECO_ROUTE_ARGS=$(ECO_ROUTE_ARGS))
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	LAYOUT_DIR=$(SHIP_DIR) $(call layout_step,eco/eco.tcl,$(ECO_DIR)/logs/eco.log)
	LAYOUT_DIR=$(ECO_DIR) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(ECO_DIR)/logs/8_extract.log flow/extract.tcl
	LAYOUT_DIR=$(ECO_DIR) SDC_FLOW=$(ECO_SDC) $(call layout_step,flow/final_report.tcl,$(ECO_DIR)/logs/8_report.log)

# The ECO step writes its DEF and netlist beside its database
$(ECO_DIR)/8_final.def $(ECO_DIR)/8_final.v: $(ECO_DIR)/8_final.odb
	test -s $@

# Merge the ECO layout with the cells' layouts
$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/8_final.odb $(call stamp,eco_gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_dir=$(ECO_DIR)

# Prove the ECO netlist equal to the RTL of revision 2
equiv_eco: $(ECO_DIR)/8_final.odb $(SHIP_SYNTH_DIR)/$(DESIGN_TOP).v
	SYNTH_DIR=$(SHIP_SYNTH_DIR) EQUIV_PARAMETERS=REVISION=2 $(call equivalence,$(ECO_DIR)/8_final.v,$(EQUIV_DIR)/eco)

# Hand-off views of the ECO revision
ECO_HANDOFF_DIR ?= $(BUILD_DIR)/handoff_eco
ECO_HANDOFF_WORK ?= $(BUILD_DIR)/handoff_eco_work

ECO_HANDOFF_CORNER_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
ECO_HANDOFF_BLOCK_FILES := $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).lef $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).v $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
ECO_HANDOFF_FILES := $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).gds $(ECO_HANDOFF_BLOCK_FILES) $(ECO_HANDOFF_CORNER_FILES) $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_spares.csv

# The base session's database, folders and constraints, swapped for the revision's
ECO_HANDOFF_SETTINGS = HANDOFF_DATABASE=$(ECO_DIR)/8_final.odb HANDOFF_SPEF=$(ECO_DIR)/8_final.spef HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
	SDC_FLOW=$(ECO_SDC) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT)

.PHONY: handoff_eco spare_reach_eco

# Check that every view is there and not empty
handoff_eco: $(ECO_HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done
	@ls -l $^
	@echo "hand-off views of the ECO revision complete in $(ECO_HANDOFF_DIR)"

$(ECO_HANDOFF_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/$(DESIGN_TOP).gds
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

# Write each corner's timing view and parasitics in a session of its own
$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(ECO_DIR)/8_final.odb flow/handoff.tcl flow/corners.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(wildcard eco/constraints/*.sdc)
	mkdir -p $(ECO_HANDOFF_WORK)
	HANDOFF_CORNER=$* $(ECO_HANDOFF_SETTINGS) $(call layout_step,flow/handoff.tcl,$(ECO_HANDOFF_WORK)/handoff_$*.log)

# List every spare cell, marking those that the ECO uses
$(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_spares.csv: $(ECO_DIR)/8_final.def scripts/spare_cells.py
	mkdir -p $(ECO_HANDOFF_DIR)
	python3 scripts/spare_cells.py list $< --lef $(CELL_LEF) --output $@

# Reach of the spares that the ECO leaves free, for the next ECO
spare_reach_eco: $(ECO_DIR)/8_final.def
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_cells.py check $< --lef $(CELL_LEF) --kinds $(SPARE_KINDS) --free-only --no-limit | tee $(CHECK_DIR)/spares_eco.log

# The slow corner's session also writes the abstract, the netlist and the constraints
$(ECO_HANDOFF_BLOCK_FILES): $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib
	test -s $@

# Sign-off limits of the ECO revision at each grade
ECO_LIMITS := signoff/$(DESIGN_TOP)_eco.limits.toml
LOCKED_LIMITS := signoff/$(DESIGN_TOP).limits.toml
ECO_LIMITS_133 := signoff/$(DESIGN_TOP)_eco_133.limits.toml
LOCKED_LIMITS_133 := signoff/$(DESIGN_TOP)_133.limits.toml
ECO_LIMITS_PAIRS = --locked $(LOCKED_LIMITS) --output $(ECO_LIMITS) --locked $(LOCKED_LIMITS_133) --output $(ECO_LIMITS_133)

.PHONY: eco_limits check_eco_limits

# Write them from the locked limits
eco_limits:
	python3 scripts/eco_limits.py $(ECO_LIMITS_PAIRS)

# Fail where the committed ECO limits are not those that the locked limits give
check_eco_limits:
	python3 scripts/eco_limits.py --check $(ECO_LIMITS_PAIRS)

# Table of the spare repeaters of the ECO with the slack at each moment pin,
# from the ECO run and its sign-off
# Tables of the fix's spare cells and of the nets that it cuts and makes
.PHONY: fix_cells
fix_cells: $(FIX_DIR)/8_final.odb
	python3 scripts/fix_cells.py $(FIX_DIR)/fix_cells.txt $(FIX_DIR)/fix_nets.txt --output doc/fix_cells.rst

.PHONY: eco_repeaters

# The hold figure of mom_ready comes from make trace_ports, which runs first
TRACE_ECO_FAST = $(CHECK_DIR)/trace_ports_eco_fast.log

eco_repeaters: $(ECO_DIR)/8_final.odb
	python3 scripts/eco_repeaters.py $(ECO_DIR)/repeaters.txt $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco \
		--hold-trace $(TRACE_ECO_FAST) --output doc/eco_repeaters.rst

# Trace the worst paths from the stream inputs in both revisions, setup at the
# slow corner and hold at the fast one
.PHONY: trace_ports
trace_ports: $(SHIP_DIR)/8_final.odb $(ECO_DIR)/8_final.odb
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
		LAYOUT_DIR=$(SHIP_DIR) TRACE_CORNER=$$corner TRACE_SPEF=$(SHIP_DIR)/8_final_$$corner.spef TRACE_SDC=$(SHIP_SDC_FUNC) \
			$(call layout_step,scripts/trace_ports.tcl,$(CHECK_DIR)/trace_ports_base_$$corner.log) || exit 1; \
		LAYOUT_DIR=$(ECO_DIR) TRACE_CORNER=$$corner TRACE_SPEF=$(ECO_DIR)/8_final_$$corner.spef TRACE_SDC=$(ECO_SDC_FUNC) \
			$(call layout_step,scripts/trace_ports.tcl,$(CHECK_DIR)/trace_ports_eco_$$corner.log) || exit 1; \
	done

# Worst slack at each interface of both revisions, at each grade, from their sign-off runs
INTERFACE_SLACK_RST ?= doc/interface_slack.rst
INTERFACE_SLACK_GRADES = --grade 125 $(SIGNOFF_OUT)/$(DESIGN_TOP) $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco \
	$(if $(SIGNOFF_133),--grade 133 $(SIGNOFF_OUT)/$(DESIGN_TOP)_133 $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco_133)

.PHONY: interface_slack

interface_slack:
	python3 scripts/interface_slack.py $(INTERFACE_SLACK_GRADES) --hold-trace eco $(TRACE_ECO_FAST) \
		--output $(INTERFACE_SLACK_RST)
