# sign-off of both levels from a clean checkout: each level to GDS, the signoff command on the slice and
# then on the top with the slice as a hardened block, and the project's own checks; every step runs,
# and any failure fails the target

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top layouts

layouts: $(arn_slice_DIR)/6_final.gds $(arn_slice_VIEWS) $(leoben_arn_DIR)/6_final.gds

signoff-slice: $(arn_slice_DIR)/6_final.gds
	signoff run signoff/arn_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: $(leoben_arn_DIR)/6_final.gds $(arn_slice_VIEWS)
	signoff run signoff/leoben_arn.toml -j $(SIGNOFF_JOBS)

signoff: layouts
	@status=0; \
	for step in signoff-slice signoff-top flat-timing scan-shift checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step FAILED"; status=1; }; \
	done; \
	exit $$status
