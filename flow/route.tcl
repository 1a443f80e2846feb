# Routing for either level, one step per session: ROUTE_STEP=global or detail
set_thread_count $::env(THREADS)
source $::env(KIT)
set build $::env(BUILD_DIR)
set reports $build/reports
set step $::env(ROUTE_STEP)
file mkdir $reports

read_db $build/[dict get {global 5_cts.odb detail 5_1_grt.odb} $step]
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

# Timing setup
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells -quiet $kit_dont_use]
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup reports unconstrained or unclocked logic"
}

# Layers
# The lane routes to M6, where its supply pins are. The top routes signals
# to M7, and M8 and M9 carry its power alone.
set top_layer [dict get {tla_lane M6 tla_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

proc summary_lines {block} {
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
  return [list \
    [format "setup SS wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -max -scene SS])}] \
      [sta::total_negative_slack -max -scene SS]] \
    [format "hold FF wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -min -scene FF])}] \
      [sta::total_negative_slack -min -scene FF]] \
    [format "worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
      [sta::worst_slack -min -scene FF]] \
    [string trim $area_report] \
    "cells $cells" \
    [format "hold buffers %d, %.1f%% of cell area" $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]]
}

if {$step eq "global"} {
  tee -variable route_log {
    global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
  }
  regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> first_h first_v first_overflow
  set first_overflow_line "first global route overflow $first_overflow (H $first_h, V $first_v)"
  puts $first_overflow_line

  # Congestion map of the first route
  # It is drawn in a session with the viewer, which is where the heat map
  # gets its data.
  if {$level eq "tla_top" || $first_overflow > 0} {
    set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
    gui::show "save_image -width [expr {int($die_width / 0.2)}] \
      -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/*} false} \
      $reports/congestion.png" false
  }

  # Repair with global-route parasitics
  estimate_parasitics -global_routing
  # With scan held by the SDC (1 GHz grade), the scan enable tree is
  # repaired with the case lifted, as in the clock tree stage.
  set scan_held [expr {![info exists ::flow_scan_free]}]
  if {$scan_held} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design
  if {$scan_held} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin [dict get {tla_lane 8 tla_top 2} $level]

  # Setup with scan held off
  # The flow SDC leaves scan_en and test_mode free, so it also times
  # scan_en to scan_out and test_mode into the pclk domain as one-cycle
  # paths, which no sign-off mode has. At the top they miss by up to 5 ns,
  # take the setup repair's effort and leave real paths short. Setup is
  # repaired once more with both held at 0, as in the functional SDC.
  set scan_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $scan_controls
  repair_timing -setup -setup_margin 10 -repair_tns 100
  if {[info exists ::flow_scan_free]} { unset_case_analysis $scan_controls }

  # Hold once more where that repair broke it
  # Its threshold voltage swaps also speed up hold buffers, such as one on a
  # descriptor valid input that a stall flop shares with setup paths.
  if {[sta::worst_slack -min -scene FF] < 0.0} {
    repair_timing -hold -hold_margin [dict get {tla_lane 8 tla_top 2} $level]
  }
  global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  tee -variable route_log {
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt -verbose
  }
  regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> h v overflow
  check_placement -verbose
  estimate_parasitics -global_routing

  set summary [open $reports/grt_summary.txt w]
  puts $summary $first_overflow_line
  puts $summary "overflow $overflow (H $h, V $v)"
  puts $summary [join [summary_lines $block] "\n"]
  set_case_analysis 0 $scan_controls
  puts $summary [format "functional worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
    [sta::worst_slack -min -scene FF]]
  if {[info exists ::flow_scan_free]} { unset_case_analysis $scan_controls }
  close $summary
  puts [exec cat $reports/grt_summary.txt]
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/grt_timing.txt
  report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $reports/grt_timing.txt

  global_connect
  write_db $build/5_1_grt.odb
  exit
}

# Gate on the global route
# Detailed routing starts only without overflow and with timing nearly met.
# Up to 25 ps of setup and 5 ps of hold may be left, which detailed routing
# and the extracted parasitics usually give back. Setup is judged with scan
# held off, and hold with the shift paths too.
set handle [open $reports/grt_summary.txt]
set global_summary [read $handle]
close $handle
regexp {\noverflow (\d+)} $global_summary -> overflow
regexp {\nworst slack setup SS \S+ hold FF (\S+)} $global_summary -> hold_slack
regexp {functional worst slack setup SS (\S+)} $global_summary -> setup_slack
if {$overflow > 0 || $setup_slack < -25.0 || $hold_slack < -5.0} {
  error "global route not ready for detailed routing: overflow $overflow, setup $setup_slack ps, hold $hold_slack ps"
}

# Detailed routing on ROUTE_THREADS threads, every other step on THREADS
# The router cuts each iteration into batches of windows of a fixed size and
# commits the windows of a batch in a fixed order, so the count is meant to
# change only its run time. Run B2 compares its figures, routed on 14
# threads, with those of the runs routed on 8.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
set markers [drt::detailed_route_num_drvs]

# Antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so the check stands in for a repair that would have nothing to act on.
check_antennas -report_file $reports/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# Every signal net with two or more pins needs wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wires, the first [lindex $open_nets 0]"
}

write_db $build/5_2_route.odb

# Timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_route.spef
}

set summary [open $reports/route_summary.txt w]
puts $summary "drc markers $markers"
puts $summary "antenna nets $antenna_nets"
puts $summary [join [summary_lines $block] "\n"]
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
puts $summary [format "functional worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
  [sta::worst_slack -min -scene FF]]
if {[info exists ::flow_scan_free]} { unset_case_analysis $scan_controls }
close $summary
puts [exec cat $reports/route_summary.txt]
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/route_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $reports/route_timing.txt

# Layout picture, at 0.2 um a pixel as for placement
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -width [expr {int($die_width / 0.2)}] $reports/route.png
