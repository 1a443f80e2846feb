# Whole sign-off of both levels and the project's own checks on the final netlists

SIGNOFF_JOBS ?= 8
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR = $(BUILD)/signoff/logs
# Configurations of the two levels, those of the 1 GHz grade in its runs
LANE_CONFIG ?= tla_lane
TOP_CONFIG ?= tla_top

.PHONY: signoff release signoff-lane signoff-top checks-final

# The top's check of its levels reads the lane's run in build/signoff/tla_lane,
# so signoff-top must follow signoff-lane. It does not name it as a
# prerequisite, because a phony prerequisite would run the lane's whole
# sign-off a second time.
signoff-lane: lane-abstract
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/$(LANE_CONFIG).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_LANE_JOBS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$(LANE_CONFIG).log
	tail -n 1 $(SIGNOFF_LOG_DIR)/$(LANE_CONFIG).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

signoff-top: top-finish
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/$(TOP_CONFIG).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$(TOP_CONFIG).log
	tail -n 1 $(SIGNOFF_LOG_DIR)/$(TOP_CONFIG).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

# Final netlists and extracted parasitics, each lane's SPEF read by -path
FINAL_CHECKS = LANE_CHECK_NETLIST=$(LANE_DIR)/6_final.v TOP_CHECK_NETLIST=$(TOP_DIR)/6_final.v \
	$(foreach corner,SS FF,TOP_CHECK_SPEF_$(corner)=$(TOP_DIR)/6_final_$(corner).spef \
	  LANE_CHECK_SPEF_$(corner)=$(LANE_DIR)/6_final_$(corner).spef)

checks-final: gds
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS)
	$(MAKE) --no-print-directory check-floorplan-top

# Two phases of two jobs each. The lane's sign-off (4 jobs) runs beside the
# top's flow (8 threads). Then the top's sign-off (8 jobs) runs beside the
# hand-off reads and the own checks (4 threads each). Every step runs to its
# end (-k), and the target fails if any of them failed. A SIGNOFF OPEN counts
# as run, since its misses stand in signoff/pending.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-lane gds || { status=1; echo "make signoff: the lane's sign-off or the flow failed"; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top handoff checks-final \
	  || { status=1; echo "make signoff: the top's sign-off, the hand-off or the checks failed"; }; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step ran"; fi; \
	exit $$status

# A release is the same run under the release bars, where nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
