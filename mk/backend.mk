# Clock tree, routing, fill, GDS and hand-off views for both levels

HANDOFF_DIR = $(BUILD)/handoff
CORNERS := SS TT FF
LANE_SDC_FILES = $(LANE_SDC) $(LANE_FUNC_SDC) constraints/common.sdc
TOP_SDC_FILES = $(TOP_SDC) $(TOP_FUNC_SDC) constraints/common.sdc

# Views of the level below, which the top reads from the lane
LANE_BELOW := EXTRA_LIBS_SS= EXTRA_LIBS_FF= EXTRA_LEFS= EXTRA_GDS=
TOP_BELOW = EXTRA_LIBS_SS=$(ABSTRACT_DIR)/tla_lane_SS.lib EXTRA_LIBS_FF=$(ABSTRACT_DIR)/tla_lane_FF.lib \
	EXTRA_LEFS=$(ABSTRACT_DIR)/tla_lane.lef EXTRA_GDS=$(LANE_DIR)/6_final.gds
TOP_BELOW_FILES = $(ABSTRACT_DIR)/tla_lane_SS.lib $(ABSTRACT_DIR)/tla_lane_FF.lib

.PHONY: lane-cts lane-global-route lane-route lane-eco lane-finish
.PHONY: top-cts top-global-route top-route top-eco top-eco-shift top-eco-last top-eco-setup top-finish gds handoff

# tla_lane

lane-cts: lane-place
	$(call stage,$@-tree,$(LANE_DIR),flow/cts.tcl,$(LANE_DIR)/5_cts_tree.odb,\
	  $(KIT) $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/4_place.odb,\
	  CTS_STEP=tree SDC=$(LANE_SDC) $(LANE_BELOW))
	$(call stage,$@,$(LANE_DIR),flow/cts.tcl,$(LANE_DIR)/5_cts.odb $(LANE_DIR)/reports/cts_summary.txt,\
	  $(KIT) $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/5_cts_tree.odb,\
	  CTS_STEP=repair SDC=$(LANE_SDC) $(LANE_BELOW))

lane-global-route: lane-cts
	$(call stage,$@,$(LANE_DIR),flow/route.tcl,$(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/reports/grt_summary.txt,\
	  $(KIT) $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/5_cts.odb,\
	  ROUTE_STEP=global SDC=$(LANE_SDC) $(LANE_BELOW) QT_QPA_PLATFORM=offscreen)

lane-route: lane-global-route
	$(call stage,$@,$(LANE_DIR),flow/route.tcl,$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef \
	    $(LANE_DIR)/reports/route_summary.txt $(LANE_DIR)/reports/route.png,\
	  $(KIT) $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/reports/grt_summary.txt,\
	  ROUTE_STEP=detail ROUTE_THREADS=$(ROUTE_THREADS) SDC=$(LANE_SDC) $(LANE_BELOW) QT_QPA_PLATFORM=offscreen)

# Hold repair with extracted parasitics
lane-eco: lane-route
	$(call stage,$@,$(LANE_DIR),flow/eco.tcl,$(LANE_DIR)/5_3_eco.odb $(LANE_DIR)/reports/eco_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef,\
	  SDC=$(LANE_SDC) ECO_REROUTE=all ROUTE_THREADS=$(ROUTE_THREADS) $(LANE_BELOW))

lane-finish: lane-eco
	$(call stage,$@,$(LANE_DIR),flow/finish.tcl,$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def \
	    $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.gds $(foreach corner,$(CORNERS),$(LANE_DIR)/6_final_$(corner).spef) \
	    $(LANE_DIR)/reports/final_summary.txt $(LANE_DIR)/reports/final.png,\
	  $(KIT) $(LANE_SDC_FILES) $(LANE_DIR)/5_3_eco.odb,\
	  SDC=$(LANE_SDC) $(LANE_BELOW) QT_QPA_PLATFORM=offscreen)

# tla_top
# TOP_CTS_VARS carries the clock tree settings that only the 1 GHz grade
# sets (mk/grade.mk).
TOP_CTS_VARS ?=

top-cts: top-place
	$(call stage,$@-tree,$(TOP_DIR),flow/cts.tcl,$(TOP_DIR)/5_cts_tree.odb,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/4_place.odb,\
	  CTS_STEP=tree SDC=$(TOP_SDC) $(TOP_BELOW) $(TOP_CTS_VARS))
	$(call stage,$@,$(TOP_DIR),flow/cts.tcl,$(TOP_DIR)/5_cts.odb $(TOP_DIR)/reports/cts_summary.txt,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_cts_tree.odb,\
	  CTS_STEP=repair SDC=$(TOP_SDC) $(TOP_BELOW) $(TOP_CTS_VARS))

top-global-route: top-cts
	$(call stage,$@,$(TOP_DIR),flow/route.tcl,$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/grt_summary.txt \
	    $(TOP_DIR)/reports/congestion.png,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_cts.odb,\
	  ROUTE_STEP=global SDC=$(TOP_SDC) $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

top-route: top-global-route
	$(call stage,$@,$(TOP_DIR),flow/route.tcl,$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef \
	    $(TOP_DIR)/reports/route_summary.txt $(TOP_DIR)/reports/route.png,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/grt_summary.txt,\
	  ROUTE_STEP=detail ROUTE_THREADS=$(ROUTE_THREADS) SDC=$(TOP_SDC) $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

top-eco: top-route
	$(call stage,$@,$(TOP_DIR),flow/eco.tcl,$(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/reports/eco_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef,\
	  SDC=$(TOP_SDC) ROUTE_THREADS=$(ROUTE_THREADS) $(TOP_BELOW))

# Second round in the shift mode: slew, hold and removal on the extraction
# of the first round
TOP_SHIFT_SDC_FILES = constraints/tla_top.shift.sdc constraints/common.sdc
top-eco-shift: top-eco
	$(call stage,$@,$(TOP_DIR),flow/eco_top.tcl,$(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_4_eco.spef \
	    $(TOP_DIR)/reports/eco_top_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SHIFT_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane_TT.lib \
	    $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/5_3_eco.spef,\
	  SDC=constraints/tla_top.shift.sdc ROUTE_THREADS=$(ROUTE_THREADS) $(TOP_BELOW) EXTRA_LIBS_TT=$(ABSTRACT_DIR)/tla_lane_TT.lib)

# Last round: clock leaves over the typical slew limit, and hold endpoints
# still short on the second round's own extraction
top-eco-last: top-eco-shift
	$(call stage,$@,$(TOP_DIR),flow/eco_last.tcl,$(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef \
	    $(TOP_DIR)/reports/eco_last_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SHIFT_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane_TT.lib \
	    $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_4_eco.spef,\
	  SDC=constraints/tla_top.shift.sdc ROUTE_THREADS=$(ROUTE_THREADS) $(TOP_BELOW) EXTRA_LIBS_TT=$(ABSTRACT_DIR)/tla_lane_TT.lib)

# Setup by threshold voltage swaps on the last round's database and
# extraction, timed in the functional mode as sign-off does
top-eco-setup: top-eco-last
	$(call stage,$@,$(TOP_DIR),flow/eco_setup.tcl,$(TOP_DIR)/5_6_setup.odb $(TOP_DIR)/reports/eco_setup_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_FUNC_SDC) constraints/common.sdc $(TOP_BELOW_FILES) \
	    $(ABSTRACT_DIR)/tla_lane_TT.lib $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef,\
	  SDC=$(TOP_FUNC_SDC) START_ODB=$(TOP_DIR)/5_5_eco.odb START_SPEF=$(TOP_DIR)/5_5_eco.spef CELL_LIST=$(CELL_LIST) \
	    $(TOP_BELOW) EXTRA_LIBS_TT=$(ABSTRACT_DIR)/tla_lane_TT.lib)

# The top's GDS takes in the lane's
top-finish: top-eco-setup lane-finish
	$(call stage,$@,$(TOP_DIR),flow/finish.tcl,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def \
	    $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds $(foreach corner,$(CORNERS),$(TOP_DIR)/6_final_$(corner).spef) \
	    $(TOP_DIR)/reports/final_summary.txt $(TOP_DIR)/reports/final.png,\
	  $(KIT) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane.lef $(LANE_DIR)/6_final.gds \
	    $(TOP_DIR)/5_6_setup.odb,\
	  SDC=$(TOP_SDC) ECO_ODB=$(TOP_DIR)/5_6_setup.odb $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

gds: lane-finish top-finish

# Hand-off views of both levels
# Every view is read back once: the GDS in KLayout, and the LEF, Liberty,
# netlists, SPEFs and SDCs in one OpenROAD session per level and corner,
# with the func SDC at SS and TT and the shift SDC at FF. The restricted
# list is read by the cell check on both hand-off netlists.
HANDOFF_READS := SS:func TT:func FF:shift
.PHONY: handoff-views
handoff: gds lane-abstract
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_DIR=$(TOP_DIR)

handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tla_lane $(HANDOFF_DIR)/tla_top $(HANDOFF_DIR)/cells
	for level in tla_lane tla_top; do \
	  dir=$$( [ $$level = tla_top ] && echo $(HANDOFF_TOP_DIR) || echo $(LANE_DIR) ); \
	  cp $$dir/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $$dir/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  for corner in $(CORNERS); do cp $$dir/6_final_$$corner.spef $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; done; \
	  cp $$( [ $$level = tla_top ] && echo $(TOP_FUNC_SDC) || echo $(LANE_FUNC_SDC) ) $(HANDOFF_DIR)/$$level/$$level.func.sdc; \
	  cp constraints/$$level.shift.sdc constraints/common.sdc $(HANDOFF_DIR)/$$level/; \
	done
	cp $(ABSTRACT_DIR)/tla_lane.lef $(foreach corner,$(CORNERS),$(ABSTRACT_DIR)/tla_lane_$(corner).lib) $(HANDOFF_DIR)/tla_lane/
	cp $(BUILD)/cells/allowed.txt $(BUILD)/cells/dont_use.txt $(BUILD)/cells/removed.tsv $(HANDOFF_DIR)/cells/
	set -o pipefail; $(PYTHON_EXE) scripts/read_gds.py --handoff $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/read_gds.log
	@status=0; \
	for level in tla_lane tla_top; do \
	  for read in $(HANDOFF_READS); do \
	    corner=$${read%%:*}; mode=$${read##*:}; log=$(HANDOFF_DIR)/read_$${level}_$$corner.log; \
	    LEVEL=$$level CORNER=$$corner MODE=$$mode HANDOFF=$(HANDOFF_DIR) KIT=$(KIT) BUILD=$(BUILD) \
	      timeout 900 openroad -no_init -exit scripts/read_views.tcl > $$log 2>&1 || status=1; \
	    grep -h "^hand-off\|^PASS\|^FAIL\|ERROR" $$log || { echo "FAIL hand-off $$level at $$corner: no result in $$log"; status=1; }; \
	  done; \
	done; \
	for level in tla_lane tla_top; do \
	  python3 scripts/check_cells.py --allowed $(HANDOFF_DIR)/cells/allowed.txt --dont-use $(HANDOFF_DIR)/cells/dont_use.txt \
	    $$( [ $$level = tla_top ] && echo --block tla_lane ) \
	    $(HANDOFF_DIR)/$$level/$$level.v || status=1; \
	done; \
	exit $$status
	ls -l $(HANDOFF_DIR)/tla_lane $(HANDOFF_DIR)/tla_top $(HANDOFF_DIR)/cells

# A view that is missing, a GDS whose top cell is another, and a SPEF that
# holds only the output net of the stand-in lane must each fail the
# read-back.
HANDOFF_SELFTEST_DIR = $(BUILD)/handoff_selftest
.PHONY: handoff-selftest
handoff-selftest: $(CELL_LIST)
	rm -rf $(HANDOFF_SELFTEST_DIR)
	mkdir -p $(HANDOFF_SELFTEST_DIR)/tla_lane $(HANDOFF_SELFTEST_DIR)/tla_top
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); cell = layout.create_cell('other'); \
	  cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write('$(HANDOFF_SELFTEST_DIR)/tla_lane/tla_lane.gds')"
	if $(PYTHON_EXE) scripts/read_gds.py --handoff $(HANDOFF_SELFTEST_DIR) > $(HANDOFF_SELFTEST_DIR)/gds.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST_DIR)/gds.log; echo "read_gds passed a wrong hand-off"; exit 1; fi
	cat $(HANDOFF_SELFTEST_DIR)/gds.log
	grep -q "^FAIL hand-off GDS: .*tla_lane.gds has top cells \['other'\], not tla_lane" $(HANDOFF_SELFTEST_DIR)/gds.log
	grep -q "^FAIL hand-off GDS: .*tla_top.gds is missing or empty" $(HANDOFF_SELFTEST_DIR)/gds.log
	cp tests/cases/checks_flat_lane.v $(HANDOFF_SELFTEST_DIR)/tla_lane/tla_lane.v
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "tla_lane"' '*DATE "none"' '*VENDOR "none"' '*PROGRAM "none"' \
	  '*VERSION "none"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '*PORTS' 'y O' \
	  '*D_NET y 1.0' '*CONN' '*P y O' '*I buffer:Y O' '*CAP' '1 y 1.0' '*RES' '1 buffer:Y y 10.0' '*END' \
	  > $(HANDOFF_SELFTEST_DIR)/tla_lane/tla_lane_SS.spef
	cp tests/cases/handoff_lane.func.sdc $(HANDOFF_SELFTEST_DIR)/tla_lane/tla_lane.func.sdc
	if LEVEL=tla_lane CORNER=SS MODE=func HANDOFF=$(HANDOFF_SELFTEST_DIR) KIT=$(KIT) BUILD=$(BUILD) \
	    openroad -no_init -exit scripts/read_views.tcl > $(HANDOFF_SELFTEST_DIR)/views.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST_DIR)/views.log; echo "read_views passed a SPEF of one net"; exit 1; fi
	grep "^FAIL" $(HANDOFF_SELFTEST_DIR)/views.log
	grep -q "^FAIL hand-off tla_lane at SS in func: [1-9][0-9]* driven nets with loads have no parasitics" $(HANDOFF_SELFTEST_DIR)/views.log
	rm $(HANDOFF_SELFTEST_DIR)/tla_lane/tla_lane_SS.spef
	if LEVEL=tla_lane CORNER=SS MODE=func HANDOFF=$(HANDOFF_SELFTEST_DIR) KIT=$(KIT) BUILD=$(BUILD) \
	    openroad -no_init -exit scripts/read_views.tcl > $(HANDOFF_SELFTEST_DIR)/views_missing.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST_DIR)/views_missing.log; echo "read_views passed a missing SPEF"; exit 1; fi
	grep -q "^FAIL hand-off tla_lane at SS in func: .*tla_lane_SS.spef is missing or empty" $(HANDOFF_SELFTEST_DIR)/views_missing.log

# README picture of the final top
TOP_PICTURE := runs/img/tla_top_layout.png
.PHONY: picture
picture: top-finish
	ODB=$(TOP_DIR)/6_final.odb PICTURE=$(TOP_PICTURE) WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(TOP_DIR)/logs/picture.log; exit 1; }
	test -s $(TOP_PICTURE)
