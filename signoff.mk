# Full sign-off of both revisions

.PHONY: signoff signoff_base signoff_eco own_checks

# Build every result from the checkout, then judge it
signoff: signoff_base own_checks signoff_eco

# Run the sign-off command on the base revision
signoff_base: gds handoff
	signoff run signoff/nzega_meu.toml -D build=$(BUILD_DIR)

# Run the project's own checks of the base revision
own_checks: gds handoff
	$(MAKE) check_layout fourstate fourstate_final scan_shift equiv

# Build and judge the revision changed by the ECO
signoff_eco: gds
	$(MAKE) eco eco_gds equiv_eco
	signoff run signoff/nzega_meu_eco.toml -D build=$(BUILD_DIR)
