# Flat timing of tla_top with every lane linked in from its own netlist, one corner per sta session

source $::env(KIT)

set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tla_top.func.sdc"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set failures {}

# Inputs
foreach path [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $sdc $top_spef $lane_spef] {
  if {$path ne "" && ![file readable $path]} {
    puts "FAIL flat timing at $corner: $path is missing"
    exit 1
  }
}

# Libraries
if {![info exists kit_libs($corner)]} {
  error "flat_timing: no libraries for corner $corner"
}
foreach lib $kit_libs($corner) {
  read_liberty $lib
}

# Link both levels flat
# The lane's Liberty view is not read, so tla_lane resolves to the lane's
# own netlist and every path through a lane is timed cell by cell.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design tla_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == tla_lane" *] {get_full_name $cell}]]
if {![llength $lanes]} {
  puts "FAIL flat timing at $corner: tla_top instantiates no tla_lane"
  exit 1
}
puts "flat timing of tla_top at $corner: [llength $lanes] lanes linked flat ([join $lanes {, }])"

# Cells without a timing view
# read_verilog makes a black box of any cell that no library holds. Only
# taps, fill and decaps may stay that way.
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr unresolved $master
  }
}
if {[dict size $unresolved]} {
  puts "FAIL flat timing at $corner: cells without a library view: $unresolved"
  exit 1
}

# Parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
  puts "parasitics of tla_top from $top_spef"
} else {
  puts "note: no SPEF for tla_top, so its nets have no wire delay"
}
if {$lane_spef ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  puts "parasitics of each lane from $lane_spef"
} else {
  puts "note: no SPEF for tla_lane, so the lanes' nets have no wire delay"
}
if {$top_spef ne "" || $lane_spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation }
  puts [string trim $annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL flat timing at $corner: the parasitic annotation report was not understood"
    exit 1
  }
  # With both levels extracted, a driver without parasitics means that a SPEF
  # does not belong to its netlist. An input port that nothing reads has no
  # wire at all, so it is left out of the count.
  if {$top_spef ne "" && $lane_spef ne "" && $unannotated > 0} {
    with_output_to_variable unannotated_report { report_parasitic_annotation -report_unannotated }
    set missing {}
    set unread {}
    foreach name [lrange [split [string trim $unannotated_report] "\n"] 1 end] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} continue
      set net [get_nets -quiet $name]
      if {[llength [get_ports -quiet $name]] && (![llength $net] || ![llength [get_pins -quiet -of_objects $net]])} {
        lappend unread $name
      } else {
        lappend missing $name
      }
    }
    if {[llength $unread]} {
      puts "note: [llength $unread] unread input ports have no wire: [join $unread { }]"
    }
    set unannotated [llength $missing]
  }
  if {$top_spef ne "" && $lane_spef ne "" && $unannotated > 0} {
    puts "drivers without parasitics: [join [lrange $missing 0 19] { }]"
    puts "FAIL flat timing at $corner: $unannotated drivers have no parasitics"
    exit 1
  }
}

# Constraints
# A routed top comes with its clock tree, so its SPEF turns on propagated
# clocks unless CLOCK_TREE_BUILT says otherwise. The flag is set ahead of the
# SDC, whose port budgets then follow the tree.
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : $top_spef ne ""}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "clocks are propagated"
} else {
  puts "note: clocks are ideal"
}
# The top's SDC derates only its own macros, since it sees a lane as a block.
# Flat, the lanes' register files need the same 10% for their typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Setup and hold
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    puts "FAIL flat timing at $corner: no constrained $check path"
    exit 1
  }
  puts [format "%-5s %s wns %.2f tns %.2f ps" $check $corner $wns $tns]
  if {$wns < 0} {
    lappend failures [format "%s wns %.2f ps" $check $wns]
  }
}

if {[llength $failures]} {
  puts "FAIL flat timing at $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat timing at $corner"
