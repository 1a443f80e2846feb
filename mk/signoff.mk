# Whole sign-off of both levels and the project's own checks on the final netlists

SIGNOFF_JOBS ?= 8
SIGNOFF_LOG_DIR = $(BUILD)/signoff/logs

.PHONY: signoff signoff-lane signoff-top checks-final

# The top's check of its levels reads the lane's run in build/signoff/tla_lane,
# so the lane runs first and in its default folder.
signoff-lane: lane-abstract
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/tla_lane.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/tla_lane.log
	tail -n 1 $(SIGNOFF_LOG_DIR)/tla_lane.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

signoff-top: top-finish signoff-lane
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/tla_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/tla_top.log
	tail -n 1 $(SIGNOFF_LOG_DIR)/tla_top.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

# Final netlists and extracted parasitics, each lane's SPEF read by -path
FINAL_CHECKS = LANE_CHECK_NETLIST=$(LANE_DIR)/6_final.v TOP_CHECK_NETLIST=$(TOP_DIR)/6_final.v \
	$(foreach corner,SS FF,TOP_CHECK_SPEF_$(corner)=$(TOP_DIR)/6_final_$(corner).spef \
	  LANE_CHECK_SPEF_$(corner)=$(LANE_DIR)/6_final_$(corner).spef)

checks-final: gds
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS)
	$(MAKE) --no-print-directory check-floorplan-top

# Every step runs to its end, and the target fails if any of them failed.
# A SIGNOFF OPEN counts as run, since its misses stand in signoff/pending.
signoff: handoff
	@status=0; failed=; \
	for target in signoff-lane signoff-top checks-final; do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step ran"; else echo "make signoff failed:$$failed"; fi; \
	exit $$status
