# Slew and hold repair on the routed database with extracted parasitics
set_thread_count $::env(THREADS)
source $::env(KIT)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_2_route.odb
# The kit's FF library of RVT gates gives XOR, XNOR and half adder arcs
# another timing sense than the SS one. OpenSTA warns on each (STA-1111)
# and still times them with the FF tables.
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $kit_libs($corner) $::env(EXTRA_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]
set level [$block getName]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells -quiet $kit_dont_use]
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_route.spef
}
set top_layer [dict get {tla_lane M6 tla_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Hold margin
# Global-route parasitics read hold a few picoseconds better than the
# extracted ones, mostly on the macro data inputs. The lane gets its 8 ps
# back here, since hold inside a block reads 4 to 6 ps worse in flat
# timing than in the block alone.
set hold_margin [dict get {tla_lane 8 tla_top 2} $level]
set hold_before [sta::worst_slack -min -scene FF]
set setup_before [sta::worst_slack -max -scene SS]
puts [format "eco: before, setup SS %.2f ps, hold FF %.2f ps" $setup_before $hold_before]

# Cells and places before the repair
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Slew repair without delay cells
# New nets have no extracted parasitics, so repair_design sizes their
# buffers by wire load (EST-0027). At the top it then put an HB1xp67 on the
# 38 fF wire from evt_ready to the event counter, at 744 ps of slew
# and 243 ps of setup. The delay cells are barred while it runs and left
# to hold repair.
set delay_cells [get_lib_cells -quiet HB*_ASAP7_75t_*]
set_dont_use $delay_cells
repair_design
unset_dont_use $delay_cells
set_dont_use [get_lib_cells -quiet $kit_dont_use]
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {20 20}
check_placement -verbose

# Nets of new or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that the router left with markers are routed again as well
set handle [open $reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $handle

set markers 0
if {[dict size $touched]} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
} else {
  global_route -end_incremental
}
puts "eco: [dict size $touched] nets routed again, $markers markers"
global_connect

write_db $build/5_3_eco.odb

# Timing with parasitics extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
with_output_to_variable area_report { report_design_area }
set summary [open $reports/eco_summary.txt w]
puts $summary [format "before: worst slack setup SS %.2f hold FF %.2f" $setup_before $hold_before]
puts $summary [format "setup SS wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -max -scene SS])}] \
  [sta::total_negative_slack -max -scene SS]]
puts $summary [format "hold FF wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -min -scene FF])}] \
  [sta::total_negative_slack -min -scene FF]]
puts $summary [format "worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
  [sta::worst_slack -min -scene FF]]
# Scan held off, as in the functional SDC
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
puts $summary [format "functional worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
  [sta::worst_slack -min -scene FF]]
unset_case_analysis $scan_controls
puts $summary [string trim $area_report]
puts $summary "cells $cells"
puts $summary [format "hold buffers %d, %.1f%% of cell area" $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]
puts $summary "nets routed again [dict size $touched]"
puts $summary "drc markers $markers"
close $summary
puts [exec cat $reports/eco_summary.txt]
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/eco_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $reports/eco_timing.txt
