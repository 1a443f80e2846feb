# Read back one level's hand-off views in OpenROAD: LEFs, Liberty of one
# corner, netlist, SPEF of that corner and the SDC of one mode

source $::env(KIT)

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set folder $::env(HANDOFF)
set label "hand-off $level at $corner in $mode"

proc fail {message} {
  global label
  puts "FAIL $label: $message"
  exit 1
}

# Files of this read, each present and not empty
set netlist $folder/$level/$level.v
set spef $folder/$level/${level}_$corner.spef
set sdc $folder/$level/$level.$mode.sdc
set lane_lef $folder/tla_lane/tla_lane.lef
set lane_lib $folder/tla_lane/tla_lane_$corner.lib
set files [list $netlist $spef $sdc]
if {$level eq "tla_top"} {
  lappend files $lane_lef $lane_lib
}
foreach path $files {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# Physical and timing views
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
if {$level eq "tla_top"} {
  read_lef $lane_lef
  set master [[ord::get_db] findMaster tla_lane]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$lane_lef has no block tla_lane"
  }
  puts "$label: LEF block tla_lane, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins"
  read_liberty $lane_lib
  if {![llength [get_lib_cells -quiet */tla_lane]]} {
    fail "$lane_lib has no cell tla_lane"
  }
}

# Netlist
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {!$instances} {
  fail "$netlist links with no instance"
}
if {$level eq "tla_top"} {
  set lanes [llength [get_cells -quiet -filter "ref_name == tla_lane" *]]
  if {$lanes != 4} {
    fail "$netlist has $lanes instances of tla_lane, not 4"
  }
}

# Parasitics
# The report names driver pins and ports. A driver without parasitics
# counts only where its net has a load, since an unread input port has no
# wire.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "the annotation report names $name, which is neither a pin nor a port"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing driven nets with loads have no parasitics in $spef"
}

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fail "$sdc defines no clock"
}
foreach side {max min} {
  set slack($side) [sta::worst_slack -$side]
  if {![string is double -strict $slack($side)] || abs($slack($side)) > 1e6} {
    fail "no constrained $side path"
  }
}
puts [format "%s: %d instances, clocks %s, worst setup %.2f ps, hold %.2f ps" $label $instances \
  [join $clocks {, }] $slack(max) $slack(min)]
puts "PASS $label"
