# Full sign-off of both revisions of a release at each speed grade

SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
# Further arguments of each sign-off run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=
RELEASE_DIR ?= $(BUILD_DIR)/release

.PHONY: signoff signoff_base signoff_eco signoff_base_133 signoff_eco_133 own_checks release release_base release_eco check_base_def

# Sign-off configurations and the project's own checks of each release
ifeq ($(RELEASE),1.3)
SIGNOFF_BASE_CONFIG = release_1.3/signoff/$(DESIGN_TOP).toml
SIGNOFF_ECO_CONFIG = release_1.3/signoff/$(DESIGN_TOP)_eco.toml
SIGNOFF_FIRST = check_base_def
BASE_NEEDS = fix_gds handoff synth_fix
OWN_FIRST = check_base_def check_base_layers BASE_LAYERS_GDS="$(LAYOUT_DIR)/$(DESIGN_TOP).gds $(FIX_DIR)/$(DESIGN_TOP).gds"
OWN_CHECKS = check_layout fourstate fourstate_final scan_shift equiv equiv_fix equiv_release_differs formal_velocity
ECO_LAYER_CHECK = check_base_layers BASE_LAYERS_GDS="$(ECO_DIR)/$(DESIGN_TOP).gds"
SIGNOFF_COMMON =
SIGNOFF_133 =
else
SIGNOFF_BASE_CONFIG = signoff/$(DESIGN_TOP).toml
SIGNOFF_ECO_CONFIG = signoff/$(DESIGN_TOP)_eco.toml
SIGNOFF_BASE_133_CONFIG = signoff/$(DESIGN_TOP)_133.toml
SIGNOFF_ECO_133_CONFIG = signoff/$(DESIGN_TOP)_eco_133.toml
SIGNOFF_FIRST =
BASE_NEEDS = gds handoff synth
OWN_FIRST = check_base_def_other
OWN_CHECKS = check_layout fourstate fourstate_final scan_shift equiv equiv_revision_differs route_usage scan_en_timing
ECO_LAYER_CHECK =
# Settings that every configuration of the release includes
SIGNOFF_COMMON = signoff/$(DESIGN_TOP).common.toml
# Sign-off at the 133 MHz grade, after both revisions at 125 MHz
SIGNOFF_133 = signoff_base_133 signoff_eco_133
endif

# Build every result from the checkout, judge it, then collect both revisions
signoff: check_eco_limits $(SIGNOFF_FIRST) signoff_base own_checks signoff_eco $(SIGNOFF_133)
	$(MAKE) release

# Release 1.3's fix starts from release 1.2's base, whose routed DEF the flow
# must give byte for byte
RELEASE_1_2_DEF_SHA256 := f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86

check_base_def: $(LAYOUT_DIR)/8_final.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_2_DEF_SHA256)" ]; then \
		echo "base DEF is release 1.2's: sha256 $$sum"; \
	else \
		echo "FAIL: base DEF sha256 $$sum, release 1.2 has $(RELEASE_1_2_DEF_SHA256)"; exit 1; \
	fi

# A new mask set must not give release 1.2's base
check_base_def_other: $(LAYOUT_DIR)/8_final.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_2_DEF_SHA256)" ]; then \
		echo "FAIL: base DEF is release 1.2's (sha256 $$sum), so the release setting did not reach the flow"; exit 1; \
	else \
		echo "base DEF is a new layout: sha256 $$sum"; \
	fi

# Run the sign-off command on the base revision
signoff_base: $(BASE_NEEDS)
	signoff run $(SIGNOFF_BASE_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP) $(SIGNOFF_ARGS)

# Run the project's own checks of the base revision
own_checks: $(BASE_NEEDS)
	$(MAKE) $(OWN_FIRST)
	$(MAKE) $(OWN_CHECKS)

# Build and judge the revision with the moment bus ECO
signoff_eco: $(BASE_NEEDS) check_eco_limits
	$(MAKE) eco eco_gds handoff_eco equiv_eco spare_reach_eco fourstate_eco scan_shift_eco
	$(if $(ECO_LAYER_CHECK),$(MAKE) $(ECO_LAYER_CHECK))
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco $(SIGNOFF_ARGS)

ifneq ($(SIGNOFF_133),)
# Judge the same base layout at 133 MHz
signoff_base_133: $(BASE_NEEDS)
	signoff run $(SIGNOFF_BASE_133_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)_133 $(SIGNOFF_ARGS)

# Judge the same ECO layout at 133 MHz
signoff_eco_133: $(BASE_NEEDS) check_eco_limits
	$(MAKE) eco_gds $(ECO_DIR)/8_final.def
	signoff run $(SIGNOFF_ECO_133_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)_eco_133 $(SIGNOFF_ARGS)
endif

# Fail on a missing or empty file: $(call check_files,FILES)
check_files = for file in $(1); do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

# Copy a whole sign-off run into a release folder and summarize it:
# $(call release_signoff,FOLDER,NAME,PREFIX)
define release_signoff
	cp $(SIGNOFF_OUT)/$(2)/report.json $(1)/$(3)_report.json
	python3 scripts/signoff_summary.py $(1)/$(3)_report.json --name $(2) \
		--judged $(1)/$(DESIGN_TOP).def $(1)/$(DESIGN_TOP).gds --output $(1)/$(3)_summary.txt
endef

# Release folders, one for each revision, with the sign-off of each grade
# Release 1.3 adds the fix's script and cell list, and release 1.2's base as its start.
BASE_RELEASE := $(RELEASE_DIR)/base
ECO_RELEASE := $(RELEASE_DIR)/eco
LAYOUT_FILES = $(DESIGN_TOP).def $(DESIGN_TOP).odb
ifeq ($(RELEASE),1.3)
SIGNOFF_FILES = signoff_summary.txt signoff_report.json
FIX_RELEASE_FILES = fix.tcl spare_edit.tcl fix_cells.txt
START_FILES = start/$(DESIGN_TOP).def start/$(DESIGN_TOP).odb start/$(DESIGN_TOP).gds
else
SIGNOFF_FILES = signoff_summary.txt signoff_report.json signoff_133_summary.txt signoff_133_report.json
FIX_RELEASE_FILES =
START_FILES =
endif
BASE_RELEASE_FILES := $(addprefix $(BASE_RELEASE)/,$(notdir $(HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES) $(FIX_RELEASE_FILES) $(START_FILES))
ECO_RELEASE_FILES := $(addprefix $(ECO_RELEASE)/,$(notdir $(ECO_HANDOFF_FILES)) $(LAYOUT_FILES) $(SIGNOFF_FILES) eco.tcl spare_edit.tcl $(FIX_RELEASE_FILES))

release: release_base release_eco

# Collect the base revision's views, routed layout and sign-off
release_base: handoff
	rm -rf $(BASE_RELEASE)
	mkdir -p $(BASE_RELEASE)
	cp $(HANDOFF_FILES) $(BASE_RELEASE)/
	cp $(SHIP_DIR)/8_final.def $(BASE_RELEASE)/$(DESIGN_TOP).def
	cp $(SHIP_DIR)/8_final.odb $(BASE_RELEASE)/$(DESIGN_TOP).odb
ifeq ($(RELEASE),1.3)
	cp eco/fix.tcl eco/spare_edit.tcl $(FIX_DIR)/fix_cells.txt $(BASE_RELEASE)/
	mkdir -p $(BASE_RELEASE)/start
	cp $(LAYOUT_DIR)/8_final.def $(BASE_RELEASE)/start/$(DESIGN_TOP).def
	cp $(LAYOUT_DIR)/8_final.odb $(BASE_RELEASE)/start/$(DESIGN_TOP).odb
	cp $(LAYOUT_DIR)/$(DESIGN_TOP).gds $(BASE_RELEASE)/start/$(DESIGN_TOP).gds
endif
	$(call release_signoff,$(BASE_RELEASE),$(DESIGN_TOP),signoff)
	$(if $(SIGNOFF_133),$(call release_signoff,$(BASE_RELEASE),$(DESIGN_TOP)_133,signoff_133))
	@$(call check_files,$(BASE_RELEASE_FILES))
	@echo "base revision complete in $(BASE_RELEASE)"

# Collect the ECO revision's views, routed layout, sign-off and script
release_eco: handoff_eco
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	cp $(ECO_HANDOFF_FILES) eco/eco.tcl eco/spare_edit.tcl $(ECO_RELEASE)/
ifeq ($(RELEASE),1.3)
	cp eco/fix.tcl $(FIX_DIR)/fix_cells.txt $(ECO_RELEASE)/
endif
	cp $(ECO_DIR)/8_final.def $(ECO_RELEASE)/$(DESIGN_TOP).def
	cp $(ECO_DIR)/8_final.odb $(ECO_RELEASE)/$(DESIGN_TOP).odb
	$(call release_signoff,$(ECO_RELEASE),$(DESIGN_TOP)_eco,signoff)
	$(if $(SIGNOFF_133),$(call release_signoff,$(ECO_RELEASE),$(DESIGN_TOP)_eco_133,signoff_133))
	@$(call check_files,$(ECO_RELEASE_FILES))
	@echo "ECO revision complete in $(ECO_RELEASE)"

# The drc check with the kit's extra rules, which a whole sign-off of this
# size leaves out, on both revisions one after the other. The 125 MHz
# configurations serve, since both grades judge the same GDS.
DRC_EXTRA_DIR ?= $(BUILD_DIR)/drc_extra

.PHONY: drc_extra drc_extra_base drc_extra_eco

drc_extra:
	$(MAKE) drc_extra_base
	$(MAKE) drc_extra_eco

drc_extra_base: $(SHIP_DIR)/$(DESIGN_TOP).gds
	$(call drc_extra_run,$(SIGNOFF_BASE_CONFIG),$(DESIGN_TOP))

drc_extra_eco: eco_gds
	$(call drc_extra_run,$(SIGNOFF_ECO_CONFIG),$(DESIGN_TOP)_eco)

# Run one configuration's drc check with the extra rules: $(call drc_extra_run,CONFIG,NAME)
# Where the setting stands in the file that every configuration includes, that
# file is copied with it changed, and the configuration's copy includes the copy.
define drc_extra_run
	mkdir -p $(DRC_EXTRA_DIR)
	$(if $(SIGNOFF_COMMON),sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_COMMON) > $(DRC_EXTRA_DIR)/$(2).common.toml)
	sed $(if $(SIGNOFF_COMMON),-e 's#"$(SIGNOFF_COMMON)"#"$(DRC_EXTRA_DIR)/$(2).common.toml"#') \
		-e 's/^extra_rules = false$$/extra_rules = true/' $(1) > $(DRC_EXTRA_DIR)/$(2).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(2)$(if $(SIGNOFF_COMMON),.common).toml || { echo "no extra_rules setting in $(or $(SIGNOFF_COMMON),$(1))"; exit 1; }
	$(if $(SIGNOFF_COMMON),grep -qF '"$(DRC_EXTRA_DIR)/$(2).common.toml"' $(DRC_EXTRA_DIR)/$(2).toml || { echo "$(1) does not include $(SIGNOFF_COMMON)"; exit 1; })
	signoff run $(DRC_EXTRA_DIR)/$(2).toml -D build=$(BUILD_DIR) --only drc --out $(DRC_EXTRA_DIR)/$(2) 2>&1 | tee $(DRC_EXTRA_DIR)/$(2).log
	grep -q '^PASS  drc' $(DRC_EXTRA_DIR)/$(2).log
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

# Rebuild release 1.3 from this checkout in a build folder of its own, and hold
# its three routed DEFs to release 1.3's, whose sha256 its sign-off summaries give
RELEASE_1_3_BUILD ?= $(BUILD_DIR)/release_1.3
RELEASE_1_3_FOLDERS = BUILD_DIR=$(RELEASE_1_3_BUILD) SYNTH_DIR=$(RELEASE_1_3_BUILD)/synth LAYOUT_DIR=$(RELEASE_1_3_BUILD)/layout \
	NETLIST=$(RELEASE_1_3_BUILD)/synth/$(DESIGN_TOP).v FIX_DIR=$(RELEASE_1_3_BUILD)/fix ECO_DIR=$(RELEASE_1_3_BUILD)/eco
RELEASE_1_3_DEFS = layout:f88ea4f074869c660971fbf7ddebbd57c06308bc09787c59ebb4ee000f3bfe86 \
	fix:bae53e0fcccc528d60dc6b26561d0a1e53ae9ec10dc7b999e86e7a377083a380 \
	eco:46247c0214da1cbe9e465e3298c80eeac6d7f4183ef9e3f32613e710cb8a16f8

.PHONY: release_1.3_check

release_1.3_check:
	$(MAKE) RELEASE=1.3 $(RELEASE_1_3_FOLDERS) eco
	@failed=0; \
	for entry in $(RELEASE_1_3_DEFS); do \
		folder=$${entry%%:*}; expected=$${entry#*:}; \
		sum=$$(sha256sum $(RELEASE_1_3_BUILD)/$$folder/8_final.def | cut -d' ' -f1); \
		if [ "$$sum" = "$$expected" ]; then echo "release 1.3 $$folder DEF: sha256 $$sum, equal"; \
		else echo "FAIL: release 1.3 $$folder DEF: sha256 $$sum, release 1.3 has $$expected"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "PASS release_1.3_check: three routed DEFs equal release 1.3's"
