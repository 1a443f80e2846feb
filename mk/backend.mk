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
.PHONY: top-cts top-global-route top-route top-eco top-eco-shift top-eco-last top-finish gds handoff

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
	  ROUTE_STEP=detail SDC=$(LANE_SDC) $(LANE_BELOW) QT_QPA_PLATFORM=offscreen)

# Hold repair with extracted parasitics
lane-eco: lane-route
	$(call stage,$@,$(LANE_DIR),flow/eco.tcl,$(LANE_DIR)/5_3_eco.odb $(LANE_DIR)/reports/eco_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(LANE_SDC_FILES) $(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef,\
	  SDC=$(LANE_SDC) ECO_REROUTE=all $(LANE_BELOW))

lane-finish: lane-eco
	$(call stage,$@,$(LANE_DIR),flow/finish.tcl,$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def \
	    $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.gds $(foreach corner,$(CORNERS),$(LANE_DIR)/6_final_$(corner).spef) \
	    $(LANE_DIR)/reports/final_summary.txt $(LANE_DIR)/reports/final.png,\
	  $(KIT) $(LANE_SDC_FILES) $(LANE_DIR)/5_3_eco.odb,\
	  SDC=$(LANE_SDC) $(LANE_BELOW) QT_QPA_PLATFORM=offscreen)

# tla_top

top-cts: top-place
	$(call stage,$@-tree,$(TOP_DIR),flow/cts.tcl,$(TOP_DIR)/5_cts_tree.odb,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/4_place.odb,\
	  CTS_STEP=tree SDC=$(TOP_SDC) $(TOP_BELOW))
	$(call stage,$@,$(TOP_DIR),flow/cts.tcl,$(TOP_DIR)/5_cts.odb $(TOP_DIR)/reports/cts_summary.txt,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_cts_tree.odb,\
	  CTS_STEP=repair SDC=$(TOP_SDC) $(TOP_BELOW))

top-global-route: top-cts
	$(call stage,$@,$(TOP_DIR),flow/route.tcl,$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/grt_summary.txt \
	    $(TOP_DIR)/reports/congestion.png,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_cts.odb,\
	  ROUTE_STEP=global SDC=$(TOP_SDC) $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

top-route: top-global-route
	$(call stage,$@,$(TOP_DIR),flow/route.tcl,$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef \
	    $(TOP_DIR)/reports/route_summary.txt $(TOP_DIR)/reports/route.png,\
	  $(KIT) $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/grt_summary.txt,\
	  ROUTE_STEP=detail SDC=$(TOP_SDC) $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

top-eco: top-route
	$(call stage,$@,$(TOP_DIR),flow/eco.tcl,$(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/reports/eco_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef,\
	  SDC=$(TOP_SDC) $(TOP_BELOW))

# Second round in the shift mode: slew, hold and removal on the extraction
# of the first round
TOP_SHIFT_SDC_FILES = constraints/tla_top.shift.sdc constraints/common.sdc
top-eco-shift: top-eco
	$(call stage,$@,$(TOP_DIR),flow/eco_top.tcl,$(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_4_eco.spef \
	    $(TOP_DIR)/reports/eco_top_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SHIFT_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane_TT.lib \
	    $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/5_3_eco.spef,\
	  SDC=constraints/tla_top.shift.sdc $(TOP_BELOW) EXTRA_LIBS_TT=$(ABSTRACT_DIR)/tla_lane_TT.lib)

# Last round: clock leaves over the typical slew limit, and hold endpoints
# still short on the second round's own extraction
top-eco-last: top-eco-shift
	$(call stage,$@,$(TOP_DIR),flow/eco_last.tcl,$(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef \
	    $(TOP_DIR)/reports/eco_last_summary.txt,\
	  $(KIT) flow/eco_common.tcl $(CELL_LIST) $(TOP_SHIFT_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane_TT.lib \
	    $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/5_4_eco.spef,\
	  SDC=constraints/tla_top.shift.sdc $(TOP_BELOW) EXTRA_LIBS_TT=$(ABSTRACT_DIR)/tla_lane_TT.lib)

# The top's GDS takes in the lane's
top-finish: top-eco-last lane-finish
	$(call stage,$@,$(TOP_DIR),flow/finish.tcl,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def \
	    $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds $(foreach corner,$(CORNERS),$(TOP_DIR)/6_final_$(corner).spef) \
	    $(TOP_DIR)/reports/final_summary.txt $(TOP_DIR)/reports/final.png,\
	  $(KIT) $(TOP_SDC_FILES) $(TOP_BELOW_FILES) $(ABSTRACT_DIR)/tla_lane.lef $(LANE_DIR)/6_final.gds \
	    $(TOP_DIR)/5_5_eco.odb,\
	  SDC=$(TOP_SDC) ECO_ODB=$(TOP_DIR)/5_5_eco.odb $(TOP_BELOW) QT_QPA_PLATFORM=offscreen)

gds: lane-finish top-finish

# Hand-off views of both levels
handoff: gds lane-abstract
	mkdir -p $(HANDOFF_DIR)/tla_lane $(HANDOFF_DIR)/tla_top
	cp $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.v $(ABSTRACT_DIR)/tla_lane.lef \
	  $(foreach corner,$(CORNERS),$(ABSTRACT_DIR)/tla_lane_$(corner).lib $(LANE_DIR)/6_final_$(corner).spef) \
	  constraints/tla_lane.func.sdc constraints/tla_lane.shift.sdc constraints/common.sdc \
	  $(HANDOFF_DIR)/tla_lane/
	cp $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v \
	  $(foreach corner,$(CORNERS),$(TOP_DIR)/6_final_$(corner).spef) \
	  constraints/tla_top.func.sdc constraints/tla_top.shift.sdc constraints/common.sdc \
	  $(HANDOFF_DIR)/tla_top/
	ls -l $(HANDOFF_DIR)/tla_lane $(HANDOFF_DIR)/tla_top
