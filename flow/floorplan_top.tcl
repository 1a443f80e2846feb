# tla_top floorplan
set_thread_count $::env(THREADS)
source $::env(KIT)

# Netlist, lane views and scan flops
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(LANE_LEF)] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tla_top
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

# Outline from the lane
# Lane origins sit on a 2.16 um grid (eight rows, 45 M4 tracks), so that the
# lanes' rows and pins line up with the top's. The lane channels are 5 um or
# a little more for that.
set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster tla_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set margin 1.08
set south 8.64
set north 2.16
set east 24.0
set lane_pitch [expr {ceil(($lane_height + 5.0) / 2.16) * 2.16}]
set channel [expr {$lane_pitch - $lane_height}]
set die_height [expr {ceil(($south + 3 * $lane_pitch + $lane_height + $north) / 0.27) * 0.27}]
set die_width [expr {round($die_height / 1.5 / 0.054) * 0.054}]
set lane_x [expr {floor(($die_width - $east - $lane_width) / 0.432) * 0.432}]
set west $lane_x
set east [expr {$die_width - $lane_x - $lane_width}]
puts [format "top: die %.3f x %.3f um, lane %.3f x %.3f um, lane channel %.3f um" \
  $die_width $die_height $lane_width $lane_height $channel]
puts [format "top: west region %.3f um, east region %.3f um, south channel %.3f um" $west $east $south]
if {$channel > 10.0 || $west < 36.0 || $west > 48.0} {
  error "the lanes leave no room for the planned regions and channels"
}

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Lanes in one column, u_lane0 in the south
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_y($lane) [expr {$south + $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $lane_x $lane_y($lane)] -orientation R0 -exact
  [$block findInst u_lane$lane] setPlacementStatus FIRM
}

# Event buffer macros
# Both stand against the east edge with their pins facing the lanes, one
# below and one above the channel between u_lane1 and u_lane2, which is at
# mid-height. The evt pins enter through that channel, and the output skid
# and staging sit in the gap between the macros, 6.48 um wider on each side.
set channel_bottom [expr {$lane_y(1) + $lane_height}]
set channel_top $lane_y(2)
set ram_pin_channels {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] || [string match u_lane* $name]} {
    continue
  }
  if {![regexp {u_evt_ram([01])[./]u_macro$} $name -> index]} {
    error "macro $name is not an event buffer macro"
  }
  set ram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set ram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {floor(($die_width - $margin - $ram_width) / 0.108) * 0.108}]
  if {$index == 0} {
    set y [expr {floor(($channel_bottom - 6.48 - $ram_height) / 0.048) * 0.048}]
  } else {
    set y [expr {ceil(($channel_top + 6.48) / 0.048) * 0.048}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend ram_pin_channels [list [expr {$x - 3.0}] [expr {$y - 0.54}] $x [expr {$y + $ram_height + 0.54}]]
}

# Rows and taps
# The channels between and above the lanes and the event macros' pin
# channels carry wires only, so their rows are cut away before the taps go
# in. Rows are then left only in the west and east regions and in the south
# channel, which takes the cells of the nets that cross between them, and
# placement sorts the units into the regions by their connections.
# The regions get no fences. Ingress i talks to all four crossbars in one
# cycle, and fences by lane or by unit stretch those paths across the whole
# region.
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$bbox xMin]
    set right [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x0 - $left) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $pitch
    }
    set start [expr {$left + (($x1 - $left + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($right - $start) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $pitch
    }
  }
}

set lane_right [expr {$lane_x + $lane_width}]
for {set lane 0} {$lane < 3} {incr lane} {
  cut_rows_in [list $lane_x [expr {$lane_y($lane) + $lane_height}] $lane_right $lane_y([expr {$lane + 1}])]
}
cut_rows_in [list $lane_x [expr {$lane_y(3) + $lane_height}] $lane_right [expr {$die_height - $margin}]]
foreach pin_channel $ram_pin_channels {
  cut_rows_in $pin_channel
}
tapcell -distance 25.0 \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $margin \
  -halo_width_y 0.54 \
  -row_min_width 14

# Pins
# Link i enters at the height of u_lane<i>. The clock, reset and event pins
# use the mid-height channel.
set pin_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pin_groups desc${lane}_* left [expr {$lane_y($lane) + 1.0}] [expr {$lane_y($lane) + $lane_height - 1.0}]
}
lappend pin_groups {clk rst_n} left [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]
lappend pin_groups evt_* right [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]
lappend pin_groups {apb_* pclk presetn scan_* test_mode} bottom $margin [expr {$die_width - $margin}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set groups 0
  foreach {patterns side low high} $pin_groups {
    foreach pattern $patterns {
      incr groups [string match $pattern $name]
    }
  }
  if {$groups != 1} {
    error "port $name matches $groups pin groups"
  }
}
foreach {patterns side low high} $pin_groups {
  set_io_pin_constraint -pin_names $patterns -region $side:$low-$high
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(BUILD_DIR)/2_floorplan.odb
