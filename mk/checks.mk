# Scan shift, four-state reset, flat timing and budget checks, with their self-tests

CHECKS_DIR := $(BUILD)/checks
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECKS_THREADS := 4
CHECK_LEVELS := tla_lane tla_top
CHECK_CORNERS := SS FF
CHECK_KIT ?= flow/kit.tcl

# Inputs
# Netlists are written from the placed databases until the flow writes final
# ones, and SPEFs come with routing (one per corner, TOP_CHECK_SPEF_SS and so on).
LANE_CHECK_NETLIST ?= $(CHECKS_DIR)/tla_lane/netlist.v
TOP_CHECK_NETLIST ?= $(CHECKS_DIR)/tla_top/netlist.v
LANE_CHECK_CHAINS ?= $(BUILD)/tla_lane/reports/scan_chains.txt
TOP_CHECK_CHAINS ?= $(BUILD)/tla_top/reports/scan_chains.txt
FLAT_CHECK_SDC ?= constraints/tla_top.func.sdc

.PHONY: checks checks-selftest check-level check-scan check-scan-tla_lane check-scan-tla_top
.PHONY: check-xprop check-flat check-budgets check-budgets-tla_lane check-budgets-tla_top
.PHONY: check-scan-selftest check-xprop-selftest check-flat-selftest check-budgets-selftest

check-level:
	@echo "LEVEL must be one of $(CHECK_LEVELS)"; exit 1

$(CHECKS_DIR)/%/netlist.v: $(BUILD)/%/4_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.partial > $(@D)/write_netlist.tcl
	openroad -no_init -threads $(CHECKS_THREADS) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/write_netlist.log; exit 1; }
	mv $@.partial $@

# Scan shift

check-scan: $(if $(filter $(LEVEL),$(CHECK_LEVELS)),check-scan-$(LEVEL),check-level)

check-scan-tla_lane: $(LANE_CHECK_NETLIST)
	python3 scripts/scan_shift_sim.py --level tla_lane --netlist $(LANE_CHECK_NETLIST) \
	  --chains $(LANE_CHECK_CHAINS) --work $(CHECKS_DIR)/scan_tla_lane

check-scan-tla_top: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	python3 scripts/scan_shift_sim.py --level tla_top --netlist $(TOP_CHECK_NETLIST) \
	  --chains $(TOP_CHECK_CHAINS) --lane-netlist $(LANE_CHECK_NETLIST) \
	  --lane-chains $(LANE_CHECK_CHAINS) --work $(CHECKS_DIR)/scan_tla_top

# Four-state reset

# XCHECK_RTL names another copy of the RTL, such as the patched one of release 1.1
XCHECK_LEVELS ?= $(CHECK_LEVELS)
XCHECK_RTL ?=

check-xprop:
	@status=0; \
	for level in $(XCHECK_LEVELS); do \
	  python3 scripts/xcheck_sim.py --level $$level $(if $(XCHECK_RTL),--rtl $(XCHECK_RTL)) \
	    --work $(CHECKS_DIR)/xprop || status=1; \
	done; \
	exit $$status

# Flat timing, one sta session per corner

# $(call flat_timing,corner,log,top netlist,lane netlist,sdc,top spef,lane spef)
flat_timing = CORNER=$(strip $(1)) KIT=$(CHECK_KIT) BUILD=$(BUILD) TOP_NETLIST=$(strip $(3)) \
	LANE_NETLIST=$(strip $(4)) SDC=$(strip $(5)) TOP_SPEF=$(strip $(6)) LANE_SPEF=$(strip $(7)) \
	timeout 1800 sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(strip $(2)) 2>&1

flat_summary = grep -h '^flat timing\|^clocks\|^note\|^parasitics\|^Found\|^setup\|^hold\|^PASS\|^FAIL\|^Error' $(1)

check-flat: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/flat; status=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  $(call flat_timing,$(corner),$(CHECKS_DIR)/flat/$(corner).log,$(TOP_CHECK_NETLIST),$(LANE_CHECK_NETLIST),\
	    $(FLAT_CHECK_SDC),$(TOP_CHECK_SPEF_$(corner)),$(LANE_CHECK_SPEF_$(corner))) || status=1; \
	  $(call flat_summary,$(CHECKS_DIR)/flat/$(corner).log);) \
	exit $$status

# Budgets and the restricted list

check-budgets: $(if $(filter $(LEVEL),$(CHECK_LEVELS)),check-budgets-$(LEVEL),check-level)

check-budgets-tla_lane: $(LANE_CHECK_NETLIST)
	python3 scripts/check_budgets.py --level tla_lane $(LANE_CHECK_NETLIST)

check-budgets-tla_top: $(TOP_CHECK_NETLIST)
	python3 scripts/check_budgets.py --level tla_top --block tla_lane $(TOP_CHECK_NETLIST)

# All four on both levels, each run to its end

CHECK_TARGETS ?= check-scan-tla_lane check-scan-tla_top check-xprop check-flat \
	check-budgets-tla_lane check-budgets-tla_top

checks:
	@status=0; failed=; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS checks"; else echo "FAIL checks:$$failed"; fi; \
	exit $$status

# Self-tests on the stand-ins in tests/cases, each passing only when its check fails

checks-selftest: check-scan-selftest check-xprop-selftest check-flat-selftest check-budgets-selftest

# Chain 0 must pass, and chains 1 to 3 fail on a skipped flop, an extra
# inverter and a clock gate without test enable. A report without its flop
# lists must fail as well.
check-scan-selftest:
	mkdir -p $(CHECKS_SELFTEST_DIR)
	if python3 scripts/scan_shift_sim.py --level tla_lane --netlist tests/cases/checks_scan_lane.v \
	    --chains tests/cases/checks_scan_chains.txt --work $(CHECKS_SELFTEST_DIR)/scan \
	    > $(CHECKS_SELFTEST_DIR)/scan.log 2>&1; then \
	  cat $(CHECKS_SELFTEST_DIR)/scan.log; echo "scan_shift_sim passed broken chains"; exit 1; fi
	cat $(CHECKS_SELFTEST_DIR)/scan.log
	grep -Eq '^\[0\] +clk +6 +even +6 +no +PASS$$' $(CHECKS_SELFTEST_DIR)/scan.log
	grep -Eq '^\[1\] +clk +6 +even +5 +yes +FAIL$$' $(CHECKS_SELFTEST_DIR)/scan.log
	grep -Eq '^\[2\] +clk +6 +even +6 +yes +FAIL$$' $(CHECKS_SELFTEST_DIR)/scan.log
	grep -Eq '^\[3\] +clk +6 +even +never +- +FAIL, 256 unknown' $(CHECKS_SELFTEST_DIR)/scan.log
	head -n 9 tests/cases/checks_scan_chains.txt > $(CHECKS_SELFTEST_DIR)/scan_chains_truncated.txt
	if python3 scripts/scan_shift_sim.py --level tla_lane --netlist tests/cases/checks_scan_lane.v \
	    --chains $(CHECKS_SELFTEST_DIR)/scan_chains_truncated.txt --work $(CHECKS_SELFTEST_DIR)/scan \
	    > $(CHECKS_SELFTEST_DIR)/scan_truncated.log 2>&1; then \
	  cat $(CHECKS_SELFTEST_DIR)/scan_truncated.log; echo "scan_shift_sim passed a report without flop lists"; exit 1; fi
	cat $(CHECKS_SELFTEST_DIR)/scan_truncated.log
	grep -q "has no flop list for scan_in\[0\]" $(CHECKS_SELFTEST_DIR)/scan_truncated.log

# The stand-in lane gates its record register by the write strobe alone.
check-xprop-selftest:
	mkdir -p $(CHECKS_SELFTEST_DIR)
	if python3 scripts/xcheck_sim.py --level tla_lane --rtl rtl/tla_clock_gate.sv tests/cases/checks_xprop_lane.sv \
	    --work $(CHECKS_SELFTEST_DIR)/xprop > $(CHECKS_SELFTEST_DIR)/xprop.log 2>&1; then \
	  cat $(CHECKS_SELFTEST_DIR)/xprop.log; echo "xcheck_sim passed an unknown rec_valid"; exit 1; fi
	cat $(CHECKS_SELFTEST_DIR)/xprop.log
	grep -q "^unknown rec_valid = .* (reset)" $(CHECKS_SELFTEST_DIR)/xprop.log
	grep -q "^XCHECK FAIL tla_lane" $(CHECKS_SELFTEST_DIR)/xprop.log
	! grep -q "^unknown req_credit\|^unknown rdo_valid" $(CHECKS_SELFTEST_DIR)/xprop.log

# A SPEF that is named but missing must fail, and so must the stand-in pair
# of lanes under a 20 ps clock.
check-flat-selftest:
	mkdir -p $(CHECKS_SELFTEST_DIR)
	rm -f $(CHECKS_SELFTEST_DIR)/absent.spef
	if $(call flat_timing,SS,$(CHECKS_SELFTEST_DIR)/flat_missing.log,tests/cases/checks_flat_top.v,\
	    tests/cases/checks_flat_lane.v,tests/cases/checks_flat.sdc,,$(CHECKS_SELFTEST_DIR)/absent.spef); then \
	  $(call flat_summary,$(CHECKS_SELFTEST_DIR)/flat_missing.log); echo "flat_timing passed without its SPEF"; exit 1; fi
	$(call flat_summary,$(CHECKS_SELFTEST_DIR)/flat_missing.log)
	grep -q "^FAIL flat timing at SS: .*absent.spef is missing" $(CHECKS_SELFTEST_DIR)/flat_missing.log
	if $(call flat_timing,SS,$(CHECKS_SELFTEST_DIR)/flat_slack.log,tests/cases/checks_flat_top.v,\
	    tests/cases/checks_flat_lane.v,tests/cases/checks_flat.sdc,,); then \
	  $(call flat_summary,$(CHECKS_SELFTEST_DIR)/flat_slack.log); echo "flat_timing passed negative slack"; exit 1; fi
	$(call flat_summary,$(CHECKS_SELFTEST_DIR)/flat_slack.log)
	grep -q "^flat timing of tla_top at SS: 2 lanes linked flat" $(CHECKS_SELFTEST_DIR)/flat_slack.log
	grep -q "^FAIL flat timing at SS: setup wns -" $(CHECKS_SELFTEST_DIR)/flat_slack.log

# The stand-in has hold buffers at 10% of its area, three SLVT cells of
# eleven and an INVxp33.
check-budgets-selftest:
	mkdir -p $(CHECKS_SELFTEST_DIR)
	if python3 scripts/check_budgets.py --level tla_lane tests/cases/checks_budgets.v \
	    > $(CHECKS_SELFTEST_DIR)/budgets.log 2>&1; then \
	  cat $(CHECKS_SELFTEST_DIR)/budgets.log; echo "check_budgets passed a netlist over its budgets"; exit 1; fi
	cat $(CHECKS_SELFTEST_DIR)/budgets.log
	grep -q "^FAIL budgets of tla_lane: hold buffers, SLVT share, restricted list$$" $(CHECKS_SELFTEST_DIR)/budgets.log
	grep -q "off-list: tla_lane/inv_1 (INVxp33_ASAP7_75t_R)" $(CHECKS_SELFTEST_DIR)/budgets.log

# Static drop of the top's sign-off run, by layer and via

IR_RUN ?= $(BUILD)/signoff/tla_top/ir
ir_breakdown = openroad -python -no_init -threads 1 -exit scripts/ir_breakdown.py

.PHONY: ir-breakdown ir-breakdown-selftest

ir-breakdown:
	$(ir_breakdown) $(IR_RUN)

# A current file cut off halfway must fail.
ir-breakdown-selftest:
	mkdir -p $(CHECKS_SELFTEST_DIR)/ir
	cp $(IR_RUN)/VDD.tcl $(IR_RUN)/VDD.voltage.csv $(CHECKS_SELFTEST_DIR)/ir/
	head -c $$(( $$(wc -c < $(IR_RUN)/VDD.current.csv) / 2 )) $(IR_RUN)/VDD.current.csv \
	  > $(CHECKS_SELFTEST_DIR)/ir/VDD.current.csv
	if $(ir_breakdown) $(CHECKS_SELFTEST_DIR)/ir --net VDD > $(CHECKS_SELFTEST_DIR)/ir.log 2>&1; then \
	  cat $(CHECKS_SELFTEST_DIR)/ir.log; echo "ir_breakdown passed a truncated current file"; exit 1; fi
	tail -n 1 $(CHECKS_SELFTEST_DIR)/ir.log
	grep -q "^ir_breakdown: VDD: .*VDD.current.csv ends in the middle of a line" $(CHECKS_SELFTEST_DIR)/ir.log
