# Full sign-off of both revisions

SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
RELEASE_DIR ?= $(BUILD_DIR)/release

.PHONY: signoff signoff_base signoff_eco own_checks release release_base release_eco

# Build every result from the checkout, judge it, then collect both revisions
signoff: check_eco_limits signoff_base own_checks signoff_eco
	$(MAKE) release

# Run the sign-off command on the base revision
signoff_base: gds handoff
	signoff run signoff/nzega_meu.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)

# Run the project's own checks of the base revision
own_checks: gds handoff
	$(MAKE) check_layout fourstate fourstate_final scan_shift equiv

# Build and judge the revision changed by the ECO
signoff_eco: gds check_eco_limits
	$(MAKE) eco eco_gds handoff_eco equiv_eco check_spares_eco
	signoff run signoff/nzega_meu_eco.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco

# Fail on a missing or empty file: $(call check_files,FILES)
check_files = for file in $(1); do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

# Release folders, one for each revision
BASE_RELEASE := $(RELEASE_DIR)/base
ECO_RELEASE := $(RELEASE_DIR)/eco
LAYOUT_FILES = $(DESIGN_TOP).def $(DESIGN_TOP).odb
SIGNOFF_FILES = signoff_summary.txt signoff_report.json
BASE_RELEASE_FILES := $(addprefix $(BASE_RELEASE)/,$(notdir $(HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES))
ECO_RELEASE_FILES := $(addprefix $(ECO_RELEASE)/,$(notdir $(ECO_HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES) eco.tcl)

release: release_base release_eco

# Collect the base revision's views, routed layout and sign-off
release_base: handoff
	rm -rf $(BASE_RELEASE)
	mkdir -p $(BASE_RELEASE)
	cp $(HANDOFF_FILES) $(BASE_RELEASE)/
	cp $(LAYOUT_DIR)/8_final.def $(BASE_RELEASE)/$(DESIGN_TOP).def
	cp $(LAYOUT_DIR)/8_final.odb $(BASE_RELEASE)/$(DESIGN_TOP).odb
	cp $(SIGNOFF_OUT)/$(DESIGN_TOP)/report.json $(BASE_RELEASE)/signoff_report.json
	python3 scripts/signoff_summary.py $(BASE_RELEASE)/signoff_report.json --name $(DESIGN_TOP) \
		--judged $(BASE_RELEASE)/$(DESIGN_TOP).def $(BASE_RELEASE)/$(DESIGN_TOP).gds --output $(BASE_RELEASE)/signoff_summary.txt
	@$(call check_files,$(BASE_RELEASE_FILES))
	@echo "base revision complete in $(BASE_RELEASE)"

# Collect the ECO revision's views, routed layout, sign-off and script
release_eco: handoff_eco
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	cp $(ECO_HANDOFF_FILES) eco/eco.tcl $(ECO_RELEASE)/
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

drc_extra_base: gds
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
