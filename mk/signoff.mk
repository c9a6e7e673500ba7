# ----------------------------------------------------------------------------
# signoff.mk : every level to GDS, then the sign-off and own checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top own-checks

signoff: signoff-lane signoff-top own-checks

signoff-lane: route-lane views-lane gds-lane
	$(SIGNOFF) run signoff/pcs_lane.toml -j 8

signoff-top: signoff-lane route-top gds-top views-top
	$(SIGNOFF) run signoff/pcs_top.toml -j 8

# Every check runs even when an earlier one fails, so each miss is seen, and
# the target fails if any of them did.
own-checks: signoff-top
	$(MAKE) -k check-rules-lane check-rules-top check-figures-lane check-figures-top \
	  check-scan-lane check-scan-top check-reset-x check-flat-timing
