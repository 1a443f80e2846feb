# tla_top power grid
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/2_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells and bump mesh
# M7 runs vertically at a 10.8 um pitch outside the lanes, where the top also
# routes on it. M8 and M9 carry nothing but power. M8 takes the deck's widest
# straps (2 um) at its spacing for such wide metal (1 um). M9 keeps the straps
# that the bump feed points stand on. The 0.078 um cut pitch keeps the V6
# arrays apart by the deck's spacing, and 0.114 um does the same for V8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
# Over a lane M7 carries power only, in straps 0.096 um apart, which leaves
# no signal track between them. Every strap drops a V6 array onto each lane
# supply pin it crosses. The lane's pins are the pieces of its M6 straps
# between its V5 vias, so the current leaves the lane all over its area.
define_pdn_grid -name lane -macro -cells tla_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.32
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# Event buffer macros
define_pdn_grid -name ram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# Grid checks
# The top has no supply pins, since the bumps feed M9 from above, so the
# check looks for shapes and instances cut off from the rest of the net.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Bump feed points
# Each rail's bumps stand on a 50 um lattice, VSS offset by 25 um in x and y.
# A 16 um pad feeds the M9 straps of its rail that lie wholly under it, at
# points along the pad. The list is in the form of the sign-off
# configuration's [power] table.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad 16.0
file mkdir $::env(BUILD_DIR)/reports
set sources [open $::env(BUILD_DIR)/reports/bump_sources.toml w]
puts $sources "\[power\]"
foreach {net start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$wire xMax] - [$wire xMin]) / 2}]]]
      }
    }
  }
  set points {}
  for {set y $start} {$y <= $die_height - $pad / 2} {set y [expr {$y + 50.0}]} {
    for {set x $start} {$x <= $die_width - $pad / 2} {set x [expr {$x + 50.0}]} {
      foreach strap [lsort -unique -real -index 0 $straps] {
        lassign $strap centre half_width
        if {abs($centre - $x) + $half_width <= $pad / 2} {
          foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
            lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no $net strap lies under a bump"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $::env(BUILD_DIR)/3_pdn.odb
