# tla_lane floorplan
set_thread_count $::env(THREADS)
source $::env(KIT)

# Netlist and scan flops
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs(SS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tla_lane
source $::env(SCAN_REPLACE)

# Constraints
read_sdc $::env(SDC)
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup reports unconstrained or unclocked logic"
}

# Area by query
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Utilization counts cells, taps and macros over the core. The aspect comes
# from the top: four lanes stacked with their channels, beside the 40 um west
# and 24 um east regions, must make a 1.5:1 die.
set utilization 0.56
set margin 1.08
set row_height 0.27
set tap_master [$db findMaster $kit_tap_cell]
set tap_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_distance 25.0
set top_width_extra [expr {40.0 + 24.0}]
set top_height_extra [expr {8.64 + 3 * 5.0 + 2.16}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set b [expr {1.5 * (2 * $margin + $top_width_extra) - 8 * $margin - $top_height_extra}]
  set core_width [expr {(-$b + sqrt($b * $b + 24.0 * $core_area)) / 3.0}]
  set core_height [expr {$core_area / $core_width}]
  # an endcap at both ends of each row below the macros, a tap every other distance
  set rows [expr {($core_height - $macro_height) / $row_height}]
  set tap_area [expr {$rows * (2 + $core_width / (2 * $tap_distance)) * $tap_width * $row_height}]
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set core_width [expr {round($core_width / 0.432) * 0.432}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" $cell_area $macro_area $tap_area]
puts [format "lane: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Macro row along the north edge
# Each macro stands east of its own pin channel, since all its pins are on
# its west edge. Bearer macros fill from the west and flow macros from the
# east, both on the site grid. The row's bottom sits on an M4 track, so
# that the macro pins are on tracks too.
set channel 3.0
set slot [expr {ceil(($macro_width + $channel) / 0.108) * 0.108}]
set bearer_x [expr {ceil(($margin + $channel) / 0.108) * 0.108}]
set flow_x [expr {floor(($margin + $core_width - $macro_width) / 0.108) * 0.108 - 3 * $slot}]
set macro_y [expr {floor(($margin + $core_height - $macro_height) / 0.048) * 0.048}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bearer_ram([0-3])[./]u_macro$} $name -> index]} {
    set x [expr {$bearer_x + $index * $slot}]
  } elseif {[regexp {u_flow_ram([0-3])[./]u_macro$} $name -> index]} {
    set x [expr {$flow_x + $index * $slot}]
  } else {
    error "macro $name is not a bearer or flow table macro"
  }
  place_macro -macro_name $name -location [list $x $macro_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows and taps
# The halo takes the rows out of every pin channel. Rows shorter than 14 um
# are dropped, because they would get no tap.
set halo_y 0.54
tapcell -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $channel \
  -halo_width_y $halo_y \
  -row_min_width 14

# Pins
set west_pins {req_* rdo_* cfg_* scan_* test_mode clk rst_n}
set east_pins {rec_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sides 0
  foreach pattern [concat $west_pins $east_pins] {
    incr sides [string match $pattern $name]
  }
  if {$sides != 1} {
    error "port $name matches $sides pin groups"
  }
}
set pin_bottom [expr {$margin + 1.0}]
set pin_top [expr {$macro_y - $halo_y - 1.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names $east_pins -region right:$pin_bottom-$pin_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Checkpoint
set core_box [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "lane: utilization %.2f%%" [expr {100.0 * $placed_area / $core_um2}]]
write_db $::env(BUILD_DIR)/2_floorplan.odb
