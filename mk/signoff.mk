# ----------------------------------------------------------------------------
# signoff.mk : every level to GDS, then the sign-off and own checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top own-checks

signoff: signoff-lane signoff-top own-checks

signoff-lane: route-lane views-lane gds-lane
	$(SIGNOFF) run signoff/pcs_lane.toml -j 8

signoff-top: signoff-lane route-top gds-top
	$(SIGNOFF) run signoff/pcs_top.toml -j 8

# Each runs even when an earlier one fails, so every miss is seen
own-checks: signoff-top
	-$(MAKE) check-rules-lane check-rules-top
	-$(MAKE) check-figures-lane check-figures-top
	-$(MAKE) check-scan-lane check-scan-top
	-$(MAKE) check-reset-x check-flat-timing
