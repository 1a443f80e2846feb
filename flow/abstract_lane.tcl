# tla_lane views for the top, one corner per session (CORNER=SS, TT or FF)
set_thread_count $::env(THREADS)
source $::env(KIT)
set corner $::env(CORNER)
set out $::env(BUILD_DIR)/abstract
file mkdir $out

read_db $::env(ABSTRACT_SOURCE)
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
# The lane is routed, so its clock is propagated
set ::clock_tree_built 1

# Constraints without the port driver
# write_timing_model would count the input ports' driving cell into every
# arc, which makes hold at the top look better than it is. The SDC is read
# with set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Timing model, with the corner's extracted parasitics
read_spef $::env(ABSTRACT_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tla_lane_$corner -cell_name tla_lane $out/tla_lane_$corner.lib

# Physical view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tla_lane.lef
}
