# CI: sign-off groups that need no layout, the lane through global placement, early checks

.PHONY: ci ci-signoff ci-early

ci: ci-signoff model-test ci-selftests ci-flow check-floorplan ci-early

# The 1 GHz grade's top is judged on its patched copy of the RTL
ci-signoff: grade-src
	signoff lock
	signoff run signoff/tla_lane.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_lane
	signoff run signoff/tla_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_top
	signoff run signoff/tla_lane_1000.toml --only lock,design -j 8 --out $(BUILD)/signoff/ci_lane_1000
	signoff run signoff/tla_top_1000.toml --only lock,design -j 8 --out $(BUILD)/signoff/ci_top_1000

ci-selftests: check-floorplan-selftest checks-selftest handoff-selftest

ci-early: ci-flow $(BUILD)/tla_top/1_synth.v
	signoff run signoff/tla_lane.toml --early $(BUILD)/tla_lane/3_3_place_gp.odb -j 8
	signoff run signoff/tla_top.toml --early $(BUILD)/tla_top/1_synth.v -j 8
	$(MAKE) --no-print-directory grade-lane-global-place
	signoff run signoff/tla_lane_1000.toml --early $(BUILD)/tla_lane_1000/3_3_place_gp.odb -j 8
