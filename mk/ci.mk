# CI: sign-off groups that need no layout, the lane through global placement, early checks

.PHONY: ci ci-signoff ci-early

ci: ci-signoff ci-selftests ci-flow ci-early check-floorplan

ci-signoff:
	signoff lock
	signoff run signoff/tla_lane.toml --only lock,design,bench
	signoff run signoff/tla_top.toml --only lock,design,bench

ci-early: ci-flow
	signoff run signoff/tla_lane.toml --early $(BUILD)/tla_lane/3_3_place_gp.odb
	signoff run signoff/tla_top.toml --early $(BUILD)/tla_top/1_synth.v
