# Synthesis and layout of nzega_meu

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_TOP ?= nzega_meu

# Release to build
#   2.1  a full mask set of revision 2, closed at the 133 MHz grade (7.5 ns) and
#        signed off at 125 and 133 MHz: the base synthesizes revision 2, the
#        two-port macro clocks sit one level up the tree, scan_en has a tree of
#        its own (flow/scan_en_tree.tcl) and its shift budget, and the moment bus
#        ECO is made on that base. Release 2.0 is rebuilt from its own commit.
#   1.3  release 1.2's base (revision 1, its constraints in release_1.3/), the
#        fix of revision 2 from its spares (eco/fix.tcl) and the moment bus ECO
#        on the fixed base
RELEASE ?= 2.1
# Each release builds in a folder of its own, since make stamps a step's
# inputs when it reads its files, and another release's inputs would make the
# next default run start again from synthesis
ifeq ($(RELEASE),1.3)
BUILD_DIR ?= build/release_1.3
else
BUILD_DIR ?= build
endif
SYNTH_DIR ?= $(BUILD_DIR)/synth
LAYOUT_DIR ?= $(BUILD_DIR)/layout
RTL_LIST ?= rtl/files.f
THREADS ?= 4

# Outline frozen at RTL freeze, from the netlist of that day at 62% and 1.4 to 1
CORE_WIDTH ?= 3434.40
CORE_HEIGHT ?= 2449.44
export CORE_WIDTH CORE_HEIGHT
MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
OPENROAD ?= openroad

# Each release sets its own values, which an exported value of another release's
# make must not override
ifeq ($(RELEASE),2.1)
# Mask revision of the base layout's RTL
BASE_REVISION = 2
# Lead of the two-port macros' read clocks over the registers, in ns (flow/macro_clocks.tcl)
MACRO_READ_LEAD = 0.30
# Core clock tree top: the builder's tree with its chain from the pin laid
# straight (trunk), the builder's alone (builder), or designed (flow/clock_top.tcl)
CLOCK_TOP = trunk
# Step that detailed placement starts from: the scan_en tree, which repair keeps
PLACE_FROM = 4_scan_en
KEEP_BUFFERS = 1
# Step that the routed repair starts from: the read clocks trimmed on the routed layout
REPAIR_FROM = 7_trim
SDC_FLOW = constraints/nzega_meu_flow.sdc
SDC_SHIFT = constraints/nzega_meu_shift.sdc
CTS_SDC = constraints/nzega_meu_tree.sdc
ECO_SDC = eco/constraints/nzega_meu_flow.sdc
ECO_SDC_FUNC = eco/constraints/nzega_meu_133_func.sdc
ECO_SDC_SHIFT = eco/constraints/nzega_meu_shift.sdc
# Synthesis and the layout close at the 133 MHz grade
SDC_FUNC = constraints/nzega_meu_133_func.sdc
else ifeq ($(RELEASE),1.3)
BASE_REVISION = 1
CLOCK_TOP = builder
MACRO_READ_LEAD =
PLACE_FROM = 4_spares
KEEP_BUFFERS = 0
REPAIR_FROM = 7_route
CTS_SDC =
SDC_FLOW = release_1.3/constraints/nzega_meu_flow.sdc
SDC_SHIFT = release_1.3/constraints/nzega_meu_shift.sdc
ECO_SDC = release_1.3/eco/nzega_meu_flow.sdc
ECO_SDC_FUNC = release_1.3/eco/nzega_meu_func.sdc
ECO_SDC_SHIFT = release_1.3/eco/nzega_meu_shift.sdc
SDC_FUNC = constraints/nzega_meu_func.sdc
else
$(error RELEASE is 2.1 or 1.3, not $(RELEASE))
endif

export DESIGN_TOP BUILD_DIR SYNTH_DIR LAYOUT_DIR RTL_LIST THREADS SDC_FUNC SDC_SHIFT SDC_FLOW MACROS DONT_USE_CELLS NETLIST CLOCK_TOP MACRO_READ_LEAD PLACE_FROM KEEP_BUFFERS REPAIR_FROM CTS_SDC

RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.v)
CONSTRAINTS := $(wildcard constraints/*.sdc release_1.3/constraints/*.sdc)

# Revision 2 on release 1.2's base: the fixed layout and its constraints
FIX_DIR ?= $(BUILD_DIR)/fix
FIX_SDC ?= eco/constraints/nzega_meu_fix_flow.sdc
FIX_SDC_FUNC ?= eco/constraints/nzega_meu_fix_func.sdc
ECO_CONSTRAINTS := $(wildcard eco/constraints/*.sdc release_1.3/eco/*.sdc)
export FIX_DIR

# The layout that a release ships as its base revision, with its constraints and
# the synthesis that sign-off compares it with; the ECO revision starts from it
ifeq ($(RELEASE),1.3)
SHIP_DIR = $(FIX_DIR)
SHIP_SDC_FLOW = $(FIX_SDC)
SHIP_SDC_FUNC = $(FIX_SDC_FUNC)
SHIP_SYNTH_DIR = $(FIX_SYNTH_DIR)
else
SHIP_DIR = $(LAYOUT_DIR)
SHIP_SDC_FLOW = $(SDC_FLOW)
SHIP_SDC_FUNC = $(SDC_FUNC)
SHIP_SYNTH_DIR = $(SYNTH_DIR)
endif
FLOW_COMMON := flow/settings.tcl

# Stamp the content of a step's inputs and settings, so that a step runs again
# when they change, and not when a fresh checkout only renews their dates
# A third argument holds settings of that step alone.
STAMP_DIR = $(BUILD_DIR)/stamps
SETTINGS = $(MACROS) $(DONT_USE_CELLS) $(THREADS) $(CORE_WIDTH) $(CORE_HEIGHT) $(CTS_ARGS)
stamp = $(shell mkdir -p $(STAMP_DIR) && sum=$$( (cat $(2); echo '$(SETTINGS)$(if $(3), $(3))') | sha256sum | cut -d' ' -f1) && \
    if [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" != "$$sum" ]; then echo $$sum > $(STAMP_DIR)/$(1); fi && \
    echo $(STAMP_DIR)/$(1))


.PHONY: synth floorplan pdn scan global_place spares scan_en_tree place cts route repair_routed clock_trim final gds check_place picture

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan: $(LAYOUT_DIR)/3_scan.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
spares: $(LAYOUT_DIR)/4_spares.odb
scan_en_tree: $(LAYOUT_DIR)/4_scan_en.odb
place: $(LAYOUT_DIR)/5_place.odb check_place
cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
repair_routed: $(LAYOUT_DIR)/7_repair.odb
clock_trim: $(LAYOUT_DIR)/7_trim.odb
final: $(LAYOUT_DIR)/8_final.odb

$(NETLIST): $(call stamp,synth,$(RTL_LIST) $(RTL_SOURCES) $(SDC_FUNC) constraints/nzega_meu_func_grade.sdc constraints/nzega_meu_common.sdc tools/synth.tcl,REVISION=$(BASE_REVISION))
	mkdir -p $(SYNTH_DIR)
	RTL_PARAMETERS=REVISION=$(BASE_REVISION) $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Synthesis of revision 2, the function of the fixed layouts, which sign-off
# compares them with and which guides their equivalence proofs
FIX_SYNTH_DIR ?= $(BUILD_DIR)/synth_fix
FIX_NETLIST ?= $(FIX_SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth_fix
synth_fix: $(FIX_NETLIST)

$(FIX_NETLIST): SYNTH_DIR = $(FIX_SYNTH_DIR)
$(FIX_NETLIST): $(call stamp,synth_fix,$(RTL_LIST) $(RTL_SOURCES) $(SDC_FUNC) constraints/nzega_meu_func_grade.sdc constraints/nzega_meu_common.sdc tools/synth.tcl,REVISION=2)
	mkdir -p $(FIX_SYNTH_DIR)
	RTL_PARAMETERS=REVISION=2 $(SYNTHESIS) 2>&1 | tee $(FIX_SYNTH_DIR)/synth.log

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(CONSTRAINTS))
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(call layout_step,flow/floorplan.tcl,$(LAYOUT_DIR)/logs/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON))
	$(call layout_step,flow/pdn.tcl,$(LAYOUT_DIR)/logs/2_pdn.log)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_pdn.odb $(call stamp,scan,flow/scan_swap.tcl $(FLOW_COMMON))
	$(call layout_step,flow/scan_swap.tcl,$(LAYOUT_DIR)/logs/3_scan.log)

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_scan.odb $(call stamp,global_place,flow/global_place.tcl flow/slice_regions.tcl flow/unit_regions.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call layout_step,flow/global_place.tcl,$(LAYOUT_DIR)/logs/4_global_place.log)

# Spare cell islands on a grid, with the moment bus repeaters at the hauls' middles
$(LAYOUT_DIR)/4_spares.odb: $(LAYOUT_DIR)/4_global_place.odb $(call stamp,spares,flow/spares.tcl flow/moment_bus.tcl $(FLOW_COMMON))
	$(call layout_step,flow/spares.tcl,$(LAYOUT_DIR)/logs/4_spares.log)

# Scan enable tree from the placed sinks
$(LAYOUT_DIR)/4_scan_en.odb: $(LAYOUT_DIR)/4_spares.odb $(call stamp,scan_en_tree,flow/scan_en_tree.tcl flow/fanout_tree.tcl $(FLOW_COMMON) $(CONSTRAINTS))
	$(call layout_step,flow/scan_en_tree.tcl,$(LAYOUT_DIR)/logs/4_scan_en.log)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/$(PLACE_FROM).odb $(call stamp,place,flow/place.tcl $(FLOW_COMMON),PLACE_FROM=$(PLACE_FROM) KEEP_BUFFERS=$(KEEP_BUFFERS))
	$(call layout_step,flow/place.tcl,$(LAYOUT_DIR)/logs/5_place.log)

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_place.odb $(call stamp,cts,flow/cts.tcl flow/clock_top.tcl flow/clock_trunk.tcl flow/macro_clocks.tcl flow/fanout_tree.tcl flow/read_registers.tcl $(FLOW_COMMON),CLOCK_TOP=$(CLOCK_TOP) MACRO_READ_LEAD=$(MACRO_READ_LEAD) CTS_SDC=$(CTS_SDC))
	$(call layout_step,flow/cts.tcl,$(LAYOUT_DIR)/logs/6_cts.log)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_cts.odb $(call stamp,route,flow/route.tcl $(FLOW_COMMON))
	$(call layout_step,flow/route.tcl,$(LAYOUT_DIR)/logs/7_route.log)

# Move the macro read clocks to their aims on the routed layout
$(LAYOUT_DIR)/7_trim.odb: $(LAYOUT_DIR)/7_route.odb $(call stamp,clock_trim,flow/clock_trim.tcl flow/read_registers.tcl flow/corners.tcl $(FLOW_COMMON))
	$(call layout_step,flow/clock_trim.tcl,$(LAYOUT_DIR)/logs/7_trim.log)

$(LAYOUT_DIR)/7_repair.odb: $(LAYOUT_DIR)/$(REPAIR_FROM).odb $(call stamp,repair_routed,flow/repair_routed.tcl flow/corners.tcl $(ROUTED_REPAIR_HOOK) $(FLOW_COMMON),REPAIR_FROM=$(REPAIR_FROM))
	$(call layout_step,flow/repair_routed.tcl,$(LAYOUT_DIR)/logs/7_repair.log)

# Fill, then extract as sign-off does and time the result
$(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/7_repair.odb $(call stamp,final,flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/corners.tcl $(FLOW_COMMON))
	$(call layout_step,flow/final.tcl,$(LAYOUT_DIR)/logs/8_final.log)
	$(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(LAYOUT_DIR)/logs/8_extract.log flow/extract.tcl
	$(call layout_step,flow/final_report.tcl,$(LAYOUT_DIR)/logs/8_report.log)

# Each final step writes its DEF beside its database
$(LAYOUT_DIR)/8_final.def $(FIX_DIR)/8_final.def: %/8_final.def: %/8_final.odb
	test -s $@
$(LAYOUT_DIR)/8_final.v $(FIX_DIR)/8_final.v: %/8_final.v: %/8_final.odb
	test -s $@

# Hold the placed design to the floorplan and scan targets
check_place: $(LAYOUT_DIR)/5_place.odb
	$(call layout_step,scripts/check_place.tcl,$(LAYOUT_DIR)/logs/check_place.log)

# Draw the placed layout
picture: $(LAYOUT_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl

# Merge the final layout with the cells' layouts
gds: $(LAYOUT_DIR)/$(DESIGN_TOP).gds
$(LAYOUT_DIR)/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/8_final.odb $(call stamp,gds,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_dir=$(LAYOUT_DIR)
