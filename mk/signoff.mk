# sign-off of both levels from a clean checkout: each level to GDS, the signoff command on the slice and
# then on the top with the slice as a hardened block, and the project's own checks; every step runs,
# and any failure fails the target

SIGNOFF_JOBS ?= 8
# the slice's run goes alongside the top's layout stages, so it takes fewer threads
SIGNOFF_SLICE_JOBS ?= 4

.PHONY: signoff signoff-slice signoff-top layouts

layouts: $(arn_slice_DIR)/6_final.gds $(arn_slice_VIEWS) $(leoben_arn_DIR)/6_final.gds check-abstract

signoff-slice: $(arn_slice_DIR)/6_final.gds
	signoff run signoff/arn_slice.toml -j $(SIGNOFF_SLICE_JOBS)

signoff-top: $(leoben_arn_DIR)/6_final.gds $(arn_slice_VIEWS)
	tail -n +2 signoff/leoben_arn.power.toml | cmp - $(leoben_arn_DIR)/power_sources.toml || \
	  { echo "signoff/leoben_arn.power.toml differs from the grid: make power-sources"; exit 1; }
	signoff run signoff/leoben_arn.toml -j $(SIGNOFF_JOBS)

# the slice's signoff runs while the top is laid out, then the top's and the rest in turn
signoff:
	@status=0; \
	echo "== layouts and signoff-slice"; \
	$(MAKE) --no-print-directory -k -j 2 layouts signoff-slice || { echo "== layouts or signoff-slice FAILED"; status=1; }; \
	for step in signoff-top flat-timing scan-shift checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory -j 2 $$step || { echo "== $$step FAILED"; status=1; }; \
	done; \
	exit $$status

# the feed points under the top's bumps, which flow/pdn_top.tcl writes with the grid, are kept in
# signoff/ for the top's configuration; signoff-top stops if they no longer match the grid
.PHONY: power-sources
power-sources: $(leoben_arn_DIR)/3_pdn.odb
	{ echo "# feed points under the top's bumps, written by flow/pdn_top.tcl and copied by make power-sources"; \
	  cat $(leoben_arn_DIR)/power_sources.toml; } > signoff/leoben_arn.power.toml
