# ============================================================================
# signoff.mk : both levels to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_THREADS := 8

.PHONY: signoff signoff-build signoff-vpair signoff-top signoff-own

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# Every check runs even when an earlier one fails, so that each report is
# written, and the target fails at the end.
signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -k signoff-vpair signoff-top signoff-own

signoff-build: vpair-views top-final top-views

# ----------------------------------------------------------------------------
# Sign-off by level
# ----------------------------------------------------------------------------
# The top's own parasitics are extracted by its run, which the flat checks
# read afterwards, so the levels run one after the other.
signoff-vpair:
	signoff run signoff/vsw_vpair.toml -j $(SIGNOFF_THREADS) --record

signoff-top: signoff-vpair
	signoff run signoff/vsw_top.toml -j $(SIGNOFF_THREADS) --record

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
signoff-own: signoff-top
	$(MAKE) --no-print-directory -k own scan-shift divider-alignment four-state floorplan-check-top
