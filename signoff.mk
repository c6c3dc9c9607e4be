# Full sign-off of both fixed revisions on release 1.2's base

SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
RELEASE_DIR ?= $(BUILD_DIR)/release

.PHONY: signoff signoff_base signoff_eco own_checks release release_base release_eco check_base_def

# Build every result from the checkout, judge it, then collect both revisions
signoff: check_eco_limits check_base_def signoff_base own_checks signoff_eco
	$(MAKE) release

# The fix starts from release 1.2's base, whose routed DEF the flow must give
# byte for byte
RELEASE_1_2_DEF_SHA256 := f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86

check_base_def: $(LAYOUT_DIR)/8_final.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_2_DEF_SHA256)" ]; then \
		echo "base DEF is release 1.2's: sha256 $$sum"; \
	else \
		echo "FAIL: base DEF sha256 $$sum, release 1.2 has $(RELEASE_1_2_DEF_SHA256)"; exit 1; \
	fi

# Run the sign-off command on the fixed base revision
signoff_base: fix_gds handoff synth_fix
	signoff run signoff/nzega_meu.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)

# Run the project's own checks of the base and the fixed base
own_checks: gds fix_gds handoff synth_fix
	$(MAKE) check_base_def check_base_layers BASE_LAYERS_GDS="$(LAYOUT_DIR)/$(DESIGN_TOP).gds $(FIX_DIR)/$(DESIGN_TOP).gds"
	$(MAKE) check_layout fourstate fourstate_final scan_shift equiv equiv_fix equiv_release_differs formal_velocity

# Build and judge the fixed revision with the moment bus ECO
signoff_eco: fix_gds check_eco_limits synth_fix
	$(MAKE) eco eco_gds handoff_eco equiv_eco spare_reach_eco fourstate_eco scan_shift_eco
	$(MAKE) check_base_layers BASE_LAYERS_GDS="$(ECO_DIR)/$(DESIGN_TOP).gds"
	signoff run signoff/nzega_meu_eco.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco

# Fail on a missing or empty file: $(call check_files,FILES)
check_files = for file in $(1); do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

# Release folders, one for each revision
BASE_RELEASE := $(RELEASE_DIR)/base
ECO_RELEASE := $(RELEASE_DIR)/eco
LAYOUT_FILES = $(DESIGN_TOP).def $(DESIGN_TOP).odb
SIGNOFF_FILES = signoff_summary.txt signoff_report.json
FIX_RELEASE_FILES = fix.tcl spare_edit.tcl fix_cells.txt
BASE_RELEASE_FILES := $(addprefix $(BASE_RELEASE)/,$(notdir $(HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES) $(FIX_RELEASE_FILES) \
	start/$(DESIGN_TOP).def start/$(DESIGN_TOP).odb start/$(DESIGN_TOP).gds)
ECO_RELEASE_FILES := $(addprefix $(ECO_RELEASE)/,$(notdir $(ECO_HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES) eco.tcl $(FIX_RELEASE_FILES))

release: release_base release_eco

# Collect the base revision's views, routed layout and sign-off
release_base: handoff
	rm -rf $(BASE_RELEASE)
	mkdir -p $(BASE_RELEASE)
	cp $(HANDOFF_FILES) $(BASE_RELEASE)/
	cp $(FIX_DIR)/8_final.def $(BASE_RELEASE)/$(DESIGN_TOP).def
	cp $(FIX_DIR)/8_final.odb $(BASE_RELEASE)/$(DESIGN_TOP).odb
	cp eco/fix.tcl eco/spare_edit.tcl $(FIX_DIR)/fix_cells.txt $(BASE_RELEASE)/
	mkdir -p $(BASE_RELEASE)/start
	cp $(LAYOUT_DIR)/8_final.def $(BASE_RELEASE)/start/$(DESIGN_TOP).def
	cp $(LAYOUT_DIR)/8_final.odb $(BASE_RELEASE)/start/$(DESIGN_TOP).odb
	cp $(LAYOUT_DIR)/$(DESIGN_TOP).gds $(BASE_RELEASE)/start/$(DESIGN_TOP).gds
	cp $(SIGNOFF_OUT)/$(DESIGN_TOP)/report.json $(BASE_RELEASE)/signoff_report.json
	python3 scripts/signoff_summary.py $(BASE_RELEASE)/signoff_report.json --name $(DESIGN_TOP) \
		--judged $(BASE_RELEASE)/$(DESIGN_TOP).def $(BASE_RELEASE)/$(DESIGN_TOP).gds --output $(BASE_RELEASE)/signoff_summary.txt
	@$(call check_files,$(BASE_RELEASE_FILES))
	@echo "base revision complete in $(BASE_RELEASE)"

# Collect the ECO revision's views, routed layout, sign-off and script
release_eco: handoff_eco
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	cp $(ECO_HANDOFF_FILES) eco/eco.tcl eco/fix.tcl eco/spare_edit.tcl $(FIX_DIR)/fix_cells.txt $(ECO_RELEASE)/
	cp $(ECO_DIR)/8_final.def $(ECO_RELEASE)/$(DESIGN_TOP).def
	cp $(ECO_DIR)/8_final.odb $(ECO_RELEASE)/$(DESIGN_TOP).odb
	cp $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco/report.json $(ECO_RELEASE)/signoff_report.json
	python3 scripts/signoff_summary.py $(ECO_RELEASE)/signoff_report.json --name $(DESIGN_TOP)_eco \
		--judged $(ECO_RELEASE)/$(DESIGN_TOP).def $(ECO_RELEASE)/$(DESIGN_TOP).gds --output $(ECO_RELEASE)/signoff_summary.txt
	@$(call check_files,$(ECO_RELEASE_FILES))
	@echo "ECO revision complete in $(ECO_RELEASE)"

# The drc check with the kit's extra rules, which a whole sign-off of this
# size leaves out, on both revisions one after the other
DRC_EXTRA_DIR ?= $(BUILD_DIR)/drc_extra

.PHONY: drc_extra drc_extra_base drc_extra_eco

drc_extra:
	$(MAKE) drc_extra_base
	$(MAKE) drc_extra_eco

drc_extra_base: fix_gds
	$(call drc_extra_run,$(DESIGN_TOP))

drc_extra_eco: eco_gds
	$(call drc_extra_run,$(DESIGN_TOP)_eco)

# Run one configuration's drc check with the extra rules: $(call drc_extra_run,NAME)
define drc_extra_run
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(DRC_EXTRA_DIR)/$(1).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(1).toml || { echo "no extra_rules setting in signoff/$(1).toml"; exit 1; }
	signoff run $(DRC_EXTRA_DIR)/$(1).toml -D build=$(BUILD_DIR) --only drc --out $(DRC_EXTRA_DIR)/$(1) 2>&1 | tee $(DRC_EXTRA_DIR)/$(1).log
	grep -q '^PASS  drc' $(DRC_EXTRA_DIR)/$(1).log
endef

# Power of the base revision's sign-off by unit and kind
POWER_SO_DIR ?= $(SIGNOFF_OUT)/$(DESIGN_TOP)
POWER_LABEL ?= $(DESIGN_TOP)

.PHONY: power_breakdown

power_breakdown:
	python3 scripts/power_breakdown.py $(POWER_SO_DIR) --label "$(POWER_LABEL)" --out $(BUILD_DIR)/power_breakdown.rst

# Base layers of later GDS files against release 1.2's masks. Name the files
# in BASE_LAYERS_GDS, because the check has no default to judge.
BASE_LAYERS_GDS ?=
BASE_LAYERS_REFERENCE ?= signoff/release_1.2_base_layers.txt

.PHONY: check_base_layers

check_base_layers:
	@test -n "$(strip $(BASE_LAYERS_GDS))" || { echo "FAIL check_base_layers: BASE_LAYERS_GDS names no GDS"; exit 1; }
	@failed=0; \
	for gds in $(BASE_LAYERS_GDS); do \
		$(PYTHON_EXE) scripts/base_layers.py compare $$gds --reference $(BASE_LAYERS_REFERENCE) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "FAIL check_base_layers: $$failed of $(words $(BASE_LAYERS_GDS)) GDS files differ from $(BASE_LAYERS_REFERENCE)"; exit 1; }; \
	echo "PASS check_base_layers: $(words $(BASE_LAYERS_GDS)) GDS files"
