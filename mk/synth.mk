# Restricted cell list, synthesis and the checks on synthesized netlists

CELLS_DIR := $(BUILD)/cells
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_LEVELS := tla_lane tla_top
SDC_MODES := func shift flow
SYNTH_THREADS := 4

# flow/kit.tcl finds the unzipped Liberty and the restricted list under $(BUILD)
export BUILD

.PHONY: cells synth check-cells check-cells-selftest check-sdc check-sdc-lane check-sdc-top ci-selftests

# Restricted list

cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/allowed.txt $(CELLS_DIR)/dont_use.txt &: scripts/restricted_cells.py
	python3 scripts/restricted_cells.py --out $(CELLS_DIR)

# Synthesis

synth: $(foreach level,$(SYNTH_LEVELS),$(BUILD)/$(level)/1_synth.v)

$(BUILD)/%/1_synth.v: $(SYNTH_RTL) flow/synth.tcl flow/kit.tcl $(CELLS_DIR)/dont_use.txt
	mkdir -p $(@D)/logs
	LEVEL=$* BUILD=$(BUILD) yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/1_synth.log; exit 1; }
	tail -11 $(@D)/reports/synth_stat.txt

# Cell list checks

check-cells: $(CELLS_DIR)/allowed.txt synth
	python3 scripts/check_cells.py $(BUILD)/tla_lane/1_synth.v
	python3 scripts/check_cells.py --block tla_lane $(BUILD)/tla_top/1_synth.v

ci-selftests: check-cells-selftest

# The check must reject the AOI211 and the INVxp33 in cells_offlist.v, and a
# file that is not a netlist.
check-cells-selftest: $(CELLS_DIR)/allowed.txt
	mkdir -p $(CELLS_DIR)/selftest
	if python3 scripts/check_cells.py tests/cases/cells_offlist.v > $(CELLS_DIR)/selftest/offlist.log; then \
	  cat $(CELLS_DIR)/selftest/offlist.log; echo "check_cells passed an off-list netlist"; exit 1; fi
	cat $(CELLS_DIR)/selftest/offlist.log
	grep -q "u_aoi (AOI211x1_ASAP7_75t_R)" $(CELLS_DIR)/selftest/offlist.log
	grep -q "u_inv (INVxp33_ASAP7_75t_R)" $(CELLS_DIR)/selftest/offlist.log
	! grep -q "u_nand\|u_flop" $(CELLS_DIR)/selftest/offlist.log
	if python3 scripts/check_cells.py tests/cases/cells_unreadable.v > $(CELLS_DIR)/selftest/unreadable.log; then \
	  cat $(CELLS_DIR)/selftest/unreadable.log; echo "check_cells passed a file it cannot read"; exit 1; fi
	cat $(CELLS_DIR)/selftest/unreadable.log
	grep -q "not a netlist that this check can read" $(CELLS_DIR)/selftest/unreadable.log

# Constraints on the synthesized netlists, one openroad session per mode.
# The top reads the lane's views from the lane's flow.

sdc_check = for mode in $(SDC_MODES); do \
	  LEVEL=$(1) MODE=$$mode BUILD=$(BUILD) THREADS=$(SYNTH_THREADS) \
	    openroad -no_init -exit flow/synth_check.tcl > $(BUILD)/$(1)/logs/sdc_$$mode.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^note\|^  \|rror" $(BUILD)/$(1)/logs/sdc_$$mode.log | head -40; \
	  test $$status -eq 0 || exit 1; \
	done

check-sdc: check-sdc-lane check-sdc-top

check-sdc-lane: $(BUILD)/tla_lane/1_synth.v
	$(call sdc_check,tla_lane)

check-sdc-top: $(BUILD)/tla_top/1_synth.v lane-abstract
	$(call sdc_check,tla_top)
