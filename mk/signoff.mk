# ----------------------------------------------------------------------------
# signoff.mk : every level to GDS, then the sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF           ?= signoff
SIGNOFF_FLAGS     ?=
SIGNOFF_JOBS_LANE ?= 6
SIGNOFF_JOBS_TOP  ?= 8

.PHONY: signoff signoff-lane signoff-top lane-built top-built signoff-lane-run signoff-top-run own-checks

# Each step is a make of its own, since the top's stages choose the lane's
# views by what exists when make starts. The lane's sign-off runs beside the
# top's build, and the project checks beside the top's sign-off. Every step
# runs even when an earlier one fails, so each miss is seen, and the target
# fails if any of them did.
signoff:
	$(MAKE) lane-built
	status=0; \
	$(MAKE) -k -j 2 signoff-lane-run top-built || status=1; \
	$(MAKE) -k -j 2 signoff-top-run own-checks || status=1; \
	$(MAKE) bench-relock-resets || status=1; \
	exit $$status

signoff-lane: lane-built
	$(MAKE) signoff-lane-run

signoff-top: signoff-lane
	$(MAKE) top-built
	$(MAKE) signoff-top-run

lane-built: route-lane views-lane gds-lane

top-built: route-top gds-top views-top

signoff-lane-run:
	$(SIGNOFF) run signoff/pcs_lane.toml -j $(SIGNOFF_JOBS_LANE) $(SIGNOFF_FLAGS)

signoff-top-run:
	$(SIGNOFF) run signoff/pcs_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -k check-floorplan-lane check-floorplan-top check-floorplan-refuses check-floorplan-refuses-top check-floorplan-refuses-sync \
	  check-rules-lane check-rules-top check-figures-lane check-figures-top \
	  check-scan-lane check-scan-top check-reset-x check-flat-timing check-selftest
