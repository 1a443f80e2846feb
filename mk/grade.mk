# Release 1.2: the 1 GHz grade, tla_lane_1000 and tla_top_1000
# The lane is built from rtl/ and the top from a copy of the RTL with the
# grade's own patch applied. Both run through the same flow scripts as the
# 900 MHz grade, in their own build folders and with the grade's constraints.

GRADE_LANE_DIR := $(BUILD)/tla_lane_1000
GRADE_TOP_DIR := $(BUILD)/tla_top_1000
GRADE_SRC := $(GRADE_TOP_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/1000/*.patch))

.PHONY: grade-src grade-synth

# $(call patched_copy,folder,patches): rtl/ and tb/ copied to the folder with
# the patches applied in order. No fuzz is allowed, so that a patch that no
# longer fits its base stops the build.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  patch -p1 -s -F 0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	touch $(1)/patched
endef

grade-src: $(GRADE_SRC)/patched

$(GRADE_SRC)/patched: $(sort $(wildcard rtl/*.sv)) tb/tla_tb.sv $(GRADE_PATCHES)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# Synthesis by the 900 MHz grade's script

grade-synth: $(GRADE_LANE_DIR)/1_synth.v $(GRADE_TOP_DIR)/1_synth.v

$(GRADE_LANE_DIR)/1_synth.v: $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/kit.tcl $(BUILD)/cells/dont_use.txt
	mkdir -p $(@D)/logs
	LEVEL=tla_lane BUILD=$(BUILD) OUT_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/1_synth.log; exit 1; }
	tail -11 $(@D)/reports/synth_stat.txt

$(GRADE_TOP_DIR)/1_synth.v: $(GRADE_SRC)/patched flow/synth.tcl flow/kit.tcl $(BUILD)/cells/dont_use.txt
	mkdir -p $(@D)/logs
	LEVEL=tla_top BUILD=$(BUILD) RTL_DIR=$(GRADE_SRC)/rtl OUT_DIR=$(@D) \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/1_synth.log; exit 1; }
	tail -11 $(@D)/reports/synth_stat.txt

# Flow stages of the grade
# Each grade-X target runs the flow's target X with the grade's folders and
# constraints. The flow times func with scan_en and test_mode at 0, as
# sign-off does, because at 1 GHz the scan_en to scan_out feed-through has
# only 17 ps between its port budgets and would bind every repair. The lane's
# views are written from the SDC with scan left free, so that they carry the
# scan arcs that the top's shift mode needs. Placement also repairs setup,
# which the 900 MHz grade left to the clock tree stage. The top's clock
# tree estimates its wires on M7 and pads the gated branches that come
# early (flow/cts.tcl, run G6).
GRADE_VARS = LANE_DIR=$(GRADE_LANE_DIR) TOP_DIR=$(GRADE_TOP_DIR) \
	LANE_SDC=constraints/tla_lane_1000.func.sdc LANE_FUNC_SDC=constraints/tla_lane_1000.func.sdc \
	TOP_SDC=constraints/tla_top_1000.func.sdc TOP_FUNC_SDC=constraints/tla_top_1000.func.sdc \
	ABSTRACT_SDC=constraints/tla_lane_1000.flow.sdc PLACE_REPAIR=setup \
	TOP_CTS_VARS='CTS_CLOCK_LAYER=M7 CTS_GATE_PADDING=1'

GRADE_STAGES := lane-floorplan lane-pdn lane-global-place lane-place lane-cts lane-global-route lane-route \
	lane-eco lane-finish lane-abstract top-floorplan top-pdn top-global-place top-place top-cts \
	top-global-route top-route top-eco top-eco-shift top-eco-last top-eco-setup top-finish

.PHONY: $(addprefix grade-,$(GRADE_STAGES))

$(addprefix grade-,$(GRADE_STAGES)): grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Sign-off, hand-off and checks
# Each phase runs in one make, so that no stage is built by two at once. The
# lane's sign-off runs beside the top's flow, and the top's check of its
# levels reads that run through its [[macro]] report. Then the top's
# sign-off, the hand-off views and the project's own checks follow. Every
# step runs to its end, and the target fails if any of them failed.
GRADE_HANDOFF_DIR = $(BUILD)/handoff_1.2
GRADE_FINAL = LANE_CONFIG=tla_lane_1000 TOP_CONFIG=tla_top_1000 \
	HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_TOP_DIR=$(GRADE_TOP_DIR) \
	CHECKS_DIR=$(BUILD)/checks/grade_1000 \
	LANE_CHECK_NETLIST=$(GRADE_LANE_DIR)/6_final.v TOP_CHECK_NETLIST=$(GRADE_TOP_DIR)/6_final.v \
	LANE_CHECK_CHAINS=$(GRADE_LANE_DIR)/reports/scan_chains.txt TOP_CHECK_CHAINS=$(GRADE_TOP_DIR)/reports/scan_chains.txt \
	XCHECK_LEVELS='tla_lane tla_top' XCHECK_RTL='$(GRADE_SRC)/rtl/*.sv' \
	FLAT_CHECK_SDC=constraints/tla_top_1000.func.sdc \
	$(foreach corner,SS FF,TOP_CHECK_SPEF_$(corner)=$(GRADE_TOP_DIR)/6_final_$(corner).spef \
	  LANE_CHECK_SPEF_$(corner)=$(GRADE_LANE_DIR)/6_final_$(corner).spef)

.PHONY: grade grade-release

grade: grade-src
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-lane top-finish $(GRADE_VARS) $(GRADE_FINAL) \
	  || { status=1; echo "make grade: the lane's sign-off or the flow failed"; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top handoff-views checks check-floorplan-top $(GRADE_VARS) $(GRADE_FINAL) \
	  || { status=1; echo "make grade: the top's sign-off, the hand-off or the checks failed"; }; \
	if [ $$status -eq 0 ]; then echo "make grade: every step ran"; fi; \
	exit $$status

# Release 1.2 is the same run under the release bars
grade-release:
	$(MAKE) --no-print-directory grade SIGNOFF_FLAGS=--release

# Layout picture of the grade's top for its run records
.PHONY: grade-picture
grade-picture:
	$(MAKE) --no-print-directory picture $(GRADE_VARS) TOP_PICTURE=runs/img/tla_top_1000_layout.png
