# Hand-off views and layout checks of nzega_meu

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
CHECK_DIR ?= $(BUILD_DIR)/checks
PYTHON_EXE ?= python3

export HANDOFF_DIR HANDOFF_WORK

HANDOFF_CORNERS := slow typ fast
HANDOFF_CORNER_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_BLOCK_FILES := $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_BLOCK_FILES) $(HANDOFF_CORNER_FILES) $(HANDOFF_DIR)/$(DESIGN_TOP)_spares.csv

# Spare cells: the kinds that every island holds, and their reach
CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_KINDS ?= inv_1 inv_4 buf_1 buf_4 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 mux2_1 a21oi_1 o21ai_1 antennanp
SPARE_REACH_UM ?= 150

.PHONY: route_usage handoff feed_points check_layout check_clock_tree check_utilization check_gds_layers check_spares spare_reach

# Check that every view is there and not empty
handoff: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done
	@ls -l $^
	@echo "hand-off views complete in $(HANDOFF_DIR)"

# The base revision as its release ships it
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(SHIP_DIR)/$(DESIGN_TOP).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write each corner's timing view and parasitics in a session of its own
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(SHIP_DIR)/8_final.odb flow/handoff.tcl flow/corners.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CONSTRAINTS)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_DATABASE=$(SHIP_DIR)/8_final.odb HANDOFF_SPEF=$(SHIP_DIR)/8_final.spef SDC_FLOW=$(SHIP_SDC_FLOW) SDC_FUNC=$(SHIP_SDC_FUNC) \
		$(call layout_step,flow/handoff.tcl,$(HANDOFF_WORK)/handoff_$*.log)

# List every spare cell with its kind, place and use
$(HANDOFF_DIR)/$(DESIGN_TOP)_spares.csv: $(SHIP_DIR)/8_final.def scripts/spare_cells.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/spare_cells.py list $< --lef $(CELL_LEF) --output $@

# The slow corner's session also writes the abstract, the netlist and the constraints
$(HANDOFF_BLOCK_FILES): $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib
	test -s $@

# Regenerate the supply feed points from the routed grid
feed_points: $(LAYOUT_DIR)/8_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $< signoff/$(DESIGN_TOP).power.toml

# Checks of the final layout that sign-off does not make
check_layout: check_clock_tree check_utilization check_gds_layers check_spares spare_reach

# Distance from every standard cell to the nearest spare of each kind, on
# the base layout
check_spares: $(LAYOUT_DIR)/8_final.def
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_cells.py check $< --lef $(CELL_LEF) --kinds $(SPARE_KINDS) --limit $(SPARE_REACH_UM) | tee $(CHECK_DIR)/spares.log

# Reach of the spares that the shipped base leaves free, for the next ECO
spare_reach: $(SHIP_DIR)/8_final.def
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_cells.py check $< --lef $(CELL_LEF) --kinds $(SPARE_KINDS) --free-only --no-limit | tee $(CHECK_DIR)/spares_fix.log

# Insertion delay and skew of clk over every sink at the slow and fast corners
check_clock_tree: $(SHIP_DIR)/8_final.odb $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.spef
	mkdir -p $(CHECK_DIR)
	LAYOUT_DIR=$(SHIP_DIR) SDC_FUNC=$(SHIP_SDC_FUNC) CHECK_CORNER=slow $(call layout_step,scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree_slow.log)
	LAYOUT_DIR=$(SHIP_DIR) SDC_FUNC=$(SHIP_SDC_FUNC) CHECK_CORNER=fast $(call layout_step,scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree_fast.log)

check_utilization: $(SHIP_DIR)/8_final.odb
	mkdir -p $(CHECK_DIR)
	LAYOUT_DIR=$(SHIP_DIR) $(call layout_step,scripts/check_utilization.tcl,$(CHECK_DIR)/utilization.log)

check_gds_layers: $(SHIP_DIR)/$(DESIGN_TOP).gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $<

# Global route usage and congestion of each layer, from the clock tree step
route_usage: $(LAYOUT_DIR)/6_cts.odb
	mkdir -p $(CHECK_DIR)
	$(call layout_step,scripts/route_usage.tcl,$(CHECK_DIR)/route_usage.log)
	sed -n '/Final congestion report/,/^Total /p' $(CHECK_DIR)/route_usage.log
