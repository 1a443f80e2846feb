# Release 1.1: link stall counters, an ECO on the routed 1.0 top
# The stall counters are now part of rtl/, so make no longer includes this
# file. It and the rest of eco/stall/ build release 1.1 at commit a1a1176,
# where it stood in mk/ and the ECO patched a copy of the 1.0 RTL here.

STALL_DIR := $(BUILD)/tla_top_stall
STALL_SRC := $(STALL_DIR)/src
STALL_PATCHES := $(sort $(wildcard eco/stall/*.patch))

.PHONY: stall-src stall-synth

stall-src: $(STALL_SRC)/patched


$(STALL_SRC)/patched: $(sort $(wildcard rtl/*.sv)) tb/tla_tb.sv $(STALL_PATCHES)
	$(call patched_copy,$(STALL_SRC),$(STALL_PATCHES))

# The patched top, synthesized by the 1.0 script, is the netlist that the
# ECO must match
stall-synth: $(STALL_DIR)/1_synth.v

$(STALL_DIR)/1_synth.v: $(STALL_SRC)/patched flow/synth.tcl flow/kit.tcl $(BUILD)/cells/dont_use.txt
	mkdir -p $(@D)/logs
	LEVEL=tla_top BUILD=$(BUILD) RTL_DIR=$(STALL_SRC)/rtl OUT_DIR=$(STALL_DIR) \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/1_synth.log; exit 1; }
	tail -11 $(@D)/reports/synth_stat.txt

# Patch of the read multiplexer's output stage, by the same script
$(STALL_DIR)/read/1_synth.v: $(sort $(wildcard eco/stall/read/*.sv)) flow/synth.tcl flow/kit.tcl $(BUILD)/cells/dont_use.txt
	mkdir -p $(@D)/logs
	LEVEL=stall_read_patch BUILD=$(BUILD) RTL_DIR=eco/stall/read OUT_DIR=$(@D) \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/1_synth.log; exit 1; }

# Logic patch: new registers, their cones and the rewired endpoints, proved
# against the patched netlist
# The lane's view comes from the lane-abstract stage, which has no file rule.
# From an empty build it is only ordered ahead, and once it exists its date
# counts too.
STALL_LIBERTY = '$(BUILD)/cells/lib/*_SS_*.lib' '$(BUILD)/cells/lib/fake*.lib' $(ABSTRACT_DIR)/tla_lane_SS.lib
$(STALL_DIR)/patch.json: eco/stall/cones.py $(BUILD)/tla_top/1_synth.v $(STALL_DIR)/1_synth.v \
    $(STALL_DIR)/read/1_synth.v $(wildcard $(ABSTRACT_DIR)/tla_lane_SS.lib) | lane-abstract
	mkdir -p $(STALL_DIR)/reports $(STALL_DIR)/proofs
	python3 eco/stall/cones.py --old $(BUILD)/tla_top/1_synth.v --new $(STALL_DIR)/1_synth.v \
	  --read-patch $(STALL_DIR)/read/1_synth.v --liberty $(STALL_LIBERTY) \
	  --out $(STALL_DIR)/proofs/patch.json --report $(STALL_DIR)/reports/cones.txt
	cp $(STALL_DIR)/proofs/patch.json $@

.PHONY: stall-eco stall-finish

# The ECO repairs on the flow SDC, and its summary times the written files
# in both sign-off modes
TOP_SHIFT_SDC := constraints/tla_top.shift.sdc

stall-eco: top-eco-last $(STALL_DIR)/patch.json
	$(call stage,$@,$(STALL_DIR),flow/eco_stall.tcl,$(STALL_DIR)/5_6_stall.odb $(STALL_DIR)/5_6_stall.spef \
	    $(STALL_DIR)/reports/eco_stall_summary.txt $(STALL_DIR)/reports/scan_chains.txt,\
	  $(KIT) flow/eco_common.tcl flow/mode_timing.tcl $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_SHIFT_SDC) $(TOP_BELOW_FILES) \
	    $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef $(STALL_DIR)/patch.json,\
	  SDC=$(TOP_SDC) FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    START_ODB=$(TOP_DIR)/5_5_eco.odb START_SPEF=$(TOP_DIR)/5_5_eco.spef \
	    PATCH=$(STALL_DIR)/patch.json ROUTE_THREADS=$(ROUTE_THREADS) $(TOP_BELOW))

stall-finish: stall-eco lane-finish
	$(call stage,$@,$(STALL_DIR),flow/finish.tcl,$(STALL_DIR)/6_final.odb $(STALL_DIR)/6_final.def \
	    $(STALL_DIR)/6_final.v $(STALL_DIR)/6_final.gds $(foreach corner,$(CORNERS),$(STALL_DIR)/6_final_$(corner).spef) \
	    $(STALL_DIR)/reports/final_summary.txt $(STALL_DIR)/reports/final.png,\
	  $(KIT) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane.lef $(LANE_DIR)/6_final.gds \
	    $(STALL_DIR)/5_6_stall.odb,\
	  SDC=$(TOP_SDC) ECO_ODB=$(STALL_DIR)/5_6_stall.odb $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

# Release 1.1 bench case, from the reference model
.PHONY: stall-cases
stall-cases:
	python3 eco/stall/gen_stall_cases.py

# Sign-off of the ECO and the project's own checks on its netlist
# The lane is 1.0's, so only the top's checks run again: scan shift through
# the spliced chains, the four-state simulation of the patched RTL, flat
# timing with the lanes, the budgets and the floorplan and scan targets.
.PHONY: signoff-stall checks-stall

signoff-stall: stall-finish
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/tla_top_stall.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/tla_top_stall.log
	tail -n 1 $(SIGNOFF_LOG_DIR)/tla_top_stall.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

STALL_CHECKS = CHECKS_DIR=$(BUILD)/checks/tla_top_stall \
	LANE_CHECK_NETLIST=$(LANE_DIR)/6_final.v TOP_CHECK_NETLIST=$(STALL_DIR)/6_final.v \
	TOP_CHECK_CHAINS=$(STALL_DIR)/reports/scan_chains.txt \
	XCHECK_LEVELS=tla_top XCHECK_RTL='$(STALL_SRC)/rtl/*.sv' \
	$(foreach corner,SS FF,TOP_CHECK_SPEF_$(corner)=$(STALL_DIR)/6_final_$(corner).spef \
	  LANE_CHECK_SPEF_$(corner)=$(LANE_DIR)/6_final_$(corner).spef) \
	CHECK_TARGETS='check-scan-tla_top check-xprop check-flat check-budgets-tla_top'

checks-stall: stall-finish stall-src
	$(MAKE) --no-print-directory checks $(STALL_CHECKS)
	$(check_floorplan) --floorplan $(TOP_DIR)/2_floorplan.odb --placed $(STALL_DIR)/5_6_stall.odb --detailed

# West region of the 1.1 top, with the ECO's cells marked, for its run record
STALL_PICTURE := runs/img/tla_top_stall_west.png
.PHONY: stall-picture
stall-picture: stall-finish
	ODB=$(STALL_DIR)/6_final.odb START_ODB=$(TOP_DIR)/5_5_eco.odb PICTURE=$(STALL_DIR)/reports/west.png WIDTH=240 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_picture.tcl > $(STALL_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(STALL_DIR)/logs/picture.log; exit 1; }
	convert $(STALL_DIR)/reports/west.png -colors 32 $(STALL_PICTURE)
	test -s $(STALL_PICTURE)
