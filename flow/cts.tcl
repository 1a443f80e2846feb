# Clock tree and post-tree repair for either level, one step per session:
# CTS_STEP=tree or repair
set_thread_count $::env(THREADS)
source $::env(KIT)
set build $::env(BUILD_DIR)
set step $::env(CTS_STEP)

read_db $build/[dict get {tree 4_place.odb repair 5_cts_tree.odb} $step]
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
# The repair step reads the SDC with the tree built, so that the port
# budgets count from the registers' mean clock arrival. It needs a session
# of its own, because a second read_sdc in one session crashes OpenROAD in
# set_load on the supply ports.
if {$step eq "repair"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells -quiet $kit_dont_use]
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup reports unconstrained or unclocked logic"
}

# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um.
# The tree's leaf wires, which are most of its length, run on M4 and M5 at
# about 20 ohm/um, and its trunks on M6 and M7 are lower still. The 1 GHz
# grade's top estimates them on M7 (CTS_CLOCK_LAYER). On its routed top of
# run G6, M7 came within 20 ps of the extracted arrivals at every group of
# registers in the east region, where M5 was 28 to 68 ps late.
set clock_layer [expr {[info exists ::env(CTS_CLOCK_LAYER)] ? $::env(CTS_CLOCK_LAYER) : "M5"}]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Clock buffers
# LVT buffers from the restricted list, which keeps every buffer of these
# sizes. The check stops the stage should the list change.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
# Region roots are RVT, because the tree builder skips a net whose driver
# or loads it takes for its own buffers.
set region_root BUFx16f_ASAP7_75t_R
# A memory's own clock gate is sized up to this. At SS the lane's memories
# saw about 200 ps of clock slew from ICGx2, against their limit of 227 ps,
# and 117 ps from ICGx4, near the 123 ps of the buffer it replaces.
set macro_gate ICGx4_ASAP7_75t_R
foreach cell [concat $clock_buffers $clock_root $region_root $macro_gate] {
  if {$cell in $kit_dont_use} {
    error "clock cell $cell is not on the restricted list"
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The point of the nearest row, above or below, at a given x
proc row_beside {x y} {
  set best [list $x $y]
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$best_distance eq "" || abs($row_y - $y) < $best_distance} {
      set best [list $x $row_y]
      set best_distance [expr {abs($row_y - $y)}]
    }
  }
  return $best
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Moves the loads of a net onto one new buffer per tile, placed at the
# middle of its loads, and returns the number of buffers
proc buffer_by_tile {net tile cell prefix} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [drives_port [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    set key [expr {int($x / [ord::microns_to_dbu $tile])}],[expr {int($y / [ord::microns_to_dbu $tile])}]
    dict lappend groups $key [list [$iterm getName] $x $y]
  }
  set index 0
  dict for {key members} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member name x y
      lappend pins [get_pins $name]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $index
}

if {$step eq "tree"} {
  # Scan enable tree
  # Placement's repair_design buffers scan_en as one chain of some thirty
  # buffers, which misses the 1.111 ns period of the flow SDC by about 1 ns
  # on every SE pin. The chain is taken out and the loads are regrouped by
  # tile until a few buffers are left for the port to drive. The scan_out
  # gates stay on the port's own net, because scan_en to scan_out is a
  # feed-through with little of the period left.
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set chain {}
  set nets [list $scan_enable_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^BUFx} [[$inst getMaster] getName]]} {
        lappend chain [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $chain]} {
    remove_buffers {*}[get_cells $chain]
  }
  puts "scan_en: removed [llength $chain] chained buffers"
  set tile 12.0
  set tier 1
  set drivers [buffer_by_tile $scan_enable_net $tile BUFx12f_ASAP7_75t_R scan_en_tile$tier]
  puts "scan_en: $drivers buffers on $tile um tiles"
  while {$drivers > 6} {
    set tile [expr {$tile * 4}]
    incr tier
    set drivers [buffer_by_tile $scan_enable_net $tile BUFx12f_ASAP7_75t_R scan_en_tile$tier]
    puts "scan_en: $drivers buffers on $tile um tiles"
  }

  # Crowded tiles
  # With scan held at 0 by the SDC (1 GHz grade), no later repair sees this
  # tree, and a 12 um tile of the record FIFO holds up to 154 SE pins, which
  # one BUFx12f drives at 367 ps of slew. Each tile of more than 48 pins is
  # split once more into 6 um tiles.
  set scan_held [expr {![info exists ::flow_scan_free]}]
  if {$scan_held} {
    set crowded {}
    foreach net [$block getNets] {
      if {[string match scan_en_tile1_net_* [$net getName]] && [llength [$net getITerms]] > 49} {
        lappend crowded $net
      }
    }
    set fine 0
    foreach net $crowded {
      incr fine [buffer_by_tile $net 6.0 BUFx12f_ASAP7_75t_R scan_en_fine$fine]
    }
    puts "scan_en: $fine buffers on 6.0 um tiles under [llength $crowded] crowded tiles"
  }

  # Port buffers
  # Sign-off wants a buffer between each switching port and the logic
  # behind it. Every data port gets one at the port, and the clock ports
  # are left to the tree.
  # With scan held at 0 by the SDC (1 GHz grade), the resizer skips the
  # constant scan_out ports, so the case is lifted while they are buffered.
  if {$scan_held} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
  if {$scan_held} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }

  # Macro clock pins off the clock net
  # The tree builder would give the macros a tree of their own, apart from
  # the registers that talk to them. A macro clock pin on the clock net
  # comes off here, and so does the clock pin of a gate that drives only
  # one macro's clock pins. Both go onto the register tree once it is
  # built, the gate in place of the macro's clock buffer.
  set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set macro_clock_pins {}
  set macro_gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      lappend macro_clock_pins [$iterm getName]
      continue
    }
    if {[$iterm getIoType] ne "INPUT" || ![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set macros {}
    set others 0
    foreach load [$gated_net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      if {[[$load getInst] isBlock]} {
        dict lappend macros [[$load getInst] getName] [$load getName]
      } else {
        incr others
      }
    }
    if {![dict size $macros]} continue
    if {$others || [dict size $macros] > 1} {
      puts "clock tree: gate [$inst getName] clocks [join [dict keys $macros] {, }] and $others other sinks, left to the tree builder"
      continue
    }
    dict set macro_gates [$inst getName] [lindex $macros 1]
  }
  foreach pin $macro_clock_pins {
    disconnect_pin [get_nets [$clock_net getName]] [get_pins $pin]
  }
  dict for {gate pins} $macro_gates {
    disconnect_pin [get_nets [$clock_net getName]] [get_pins $gate/CLK]
  }
  puts "clock tree: [llength $macro_clock_pins] macro clock pins and [dict size $macro_gates] macro clock gates taken off $clock_port"

  # Insertion delay of each hardened block, from its Liberty view
  set block_insertion {}
  foreach lib $::env(EXTRA_LIBS_SS) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regexp {cell\s*\("?(\w+)"?\)} $text -> cell
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion
    dict set block_insertion $cell $insertion
  }

  # Clock roots by region
  # At the top the registers sit west and east of the lane column, and no
  # top wire can cross a lane from west to east. One tree over both regions
  # crossed the column at every level and gave 370 ps of skew. Each region
  # gets a root buffer of its own, the east one at the east end of the
  # channel that the clock port faces, so the one crossing is the wire
  # that feeds it.
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [dict exists $block_insertion [[$inst getMaster] getName]]} {
      lappend column [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  if {[llength $column]} {
    set column_left [tcl::mathfunc::min {*}$column]
    set column_right [tcl::mathfunc::max {*}$column]
    set regions {west {} east {}}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend regions [expr {2 * $x < $column_left + $column_right ? "west" : "east"}] [get_pins [$iterm getName]]
    }
    set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root_x [dict create west [expr {[$box xMax] + [ord::microns_to_dbu 4.0]}] \
      east [expr {$column_right + [ord::microns_to_dbu 2.0]}]]
    dict for {region pins} $regions {
      set location [lmap value [row_beside [dict get $root_x $region] $port_y] {ord::dbu_to_microns $value}]
      insert_buffer -net [$clock_net getName] -load_pins $pins -buffer_cell $region_root \
        -location $location -buffer_name ${region}_clock_root -net_name ${region}_clock
      puts "clock tree: [llength $pins] sinks on the $region root"
    }
  }

  # Register tree
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

  # Register clock pins and their mean arrival at SS
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[$iterm getInst] isBlock]} {
      dict set register_pins [$iterm getName] 1
    }
  }
  set register_mean [mean_arrival [dict keys $register_pins]]
  puts [format "clock tree: %d registers, mean arrival %.1f ps at SS" [dict size $register_pins] $register_mean]

  # Ungated part of the tree
  # Nets reached from the clock port through clock buffers alone. A net
  # that drives register clock pins is a leaf.
  set tree_nets [list $clock_net]
  set leaf_nets {}
  for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in [concat $clock_buffers $clock_root $region_root]} {
        lappend tree_nets [[$inst findITerm Y] getNet]
      } elseif {[dict exists $register_pins [$iterm getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaf_nets $net
    }
  }
  puts "clock tree: [llength $tree_nets] ungated nets, [llength $leaf_nets] of them leaves"

  # Macro clock pins onto the register tree
  # Each macro gets a clock buffer of its own, since a memory's clock pin
  # loads 25 fF and a lane sits far from most of the tree. The buffer goes
  # in the nearest row straight out from the pins. The lane's memories have
  # their clock pins in a channel without rows at the die's north edge, so
  # their buffers stand at the foot of each channel, apart from each other.
  # Placed at the pins, three of them ended up in one corner, which was the
  # worst point of the lane's IR drop. The macros are parked on a leaf
  # while the buffers go in. A macro behind its own clock gate gets no
  # buffer, and the gate is moved to that place instead.
  set parking_net [get_nets [[lindex $leaf_nets 0] getName]]
  set macro_pins {}
  set macro_inputs {}
  foreach pin $macro_clock_pins {
    connect_pin $parking_net [get_pins $pin]
    dict lappend macro_pins [[[$block findITerm $pin] getInst] getName] $pin
  }
  dict for {gate pins} $macro_gates {
    connect_pin $parking_net [get_pins $gate/CLK]
    dict set macro_pins $gate $pins
    dict set macro_inputs $gate $gate/CLK
  }
  estimate_parasitics -placement
  set index 0
  dict for {key pins} $macro_pins {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set box [[[$block findITerm [lindex $pins 0]] getInst] getBBox]
    set outward [ord::microns_to_dbu [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1.5 : 1.5}]]
    lassign [row_beside [expr {$pin_x + $outward}] $pin_y] x y
    if {[dict exists $macro_gates $key]} {
      replace_cell [get_cells $key] $macro_gate
      set gate [$block findInst $key]
      set master [$gate getMaster]
      $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      continue
    }
    insert_buffer -net [get_full_name $parking_net] -load_pins [get_pins $pins] \
      -buffer_cell [lindex $clock_buffers end] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_$index -net_name macro_clock_net_$index
    # With a single load pin insert_buffer keeps a name of its own, so the
    # buffer is found from the pin.
    set buffer [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
    dict set macro_inputs $key [$buffer getName]/A
    incr index
  }

  # Delay below each memory's clock buffer or gate, through the cell and its wire
  estimate_parasitics -placement
  set below {}
  set below_pins {}
  set block_inputs {}
  dict for {key pins} $macro_pins {
    set pin [lindex $pins 0]
    set master [[[[$block findITerm $pin] getInst] getMaster] getName]
    set insertion [expr {[dict exists $block_insertion $master] ? [dict get $block_insertion $master] : 0.0}]
    set input [dict get $macro_inputs $key]
    set delay [expr {[get_property [get_pins $pin] arrival_max_rise] - [get_property [get_pins $input] arrival_max_rise]}]
    if {$insertion > 0} {
      lappend block_inputs $input
    } else {
      dict set below $input $delay
      dict set below_pins $input $pin
    }
  }
  foreach input [concat $block_inputs [dict keys $below]] {
    disconnect_pin $parking_net [get_pins $input]
  }
  estimate_parasitics -placement

  # Clock trunk to the hardened blocks
  # A lane's own tree takes most of the top's insertion delay, so the
  # lanes need the earliest clock the top can give. Their buffers hang on
  # one trunk buffer beside the clock port, apart from the register tree.
  if {[llength $block_inputs]} {
    foreach input $block_inputs {
      connect_pin [get_nets [$clock_net getName]] [get_pins $input]
    }
    estimate_parasitics -placement
    set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set location [lmap value [row_beside [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}] [$box yMin]] \
      {ord::dbu_to_microns $value}]
    insert_buffer -net [$clock_net getName] -load_pins [get_pins $block_inputs] -buffer_cell $clock_root \
      -location $location -buffer_name block_clock_trunk -net_name block_clock_trunk_net
  }

  # Delay ahead of the register tree
  # The lanes, even on their own trunk, may be clocked after the top's
  # registers, which would cost hold buffers on every request bit. Buffers
  # then go ahead of the register tree's root, beside the clock port, for
  # as long as each brings the two closer.
  if {[llength $block_inputs]} {
    set trunk [[[[$block findITerm [lindex $block_inputs 0]] getNet] getFirstOutput] getInst]
    set last_gap ""
    set last_stage ""
    for {set stage 0} {$stage < 10} {incr stage} {
      estimate_parasitics -placement
      set register_mean [mean_arrival [dict keys $register_pins]]
      set block_sum 0.0
      dict for {key pins} $macro_pins {
        set master [[[[$block findITerm [lindex $pins 0]] getInst] getMaster] getName]
        if {[dict exists $block_insertion $master]} {
          set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
          set block_sum [expr {$block_sum + $arrival + [dict get $block_insertion $master]}]
        }
      }
      set gap [expr {$block_sum / [llength $block_inputs] - $register_mean}]
      puts [format "clock tree: registers at %.1f ps, lanes %.1f ps later" $register_mean $gap]
      if {$last_stage ne "" && abs($gap) >= abs($last_gap)} {
        set stage_net [[$last_stage findITerm Y] getNet]
        foreach iterm [$stage_net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            disconnect_pin [get_nets [$stage_net getName]] [get_pins [$iterm getName]]
            connect_pin [get_nets [$clock_net getName]] [get_pins [$iterm getName]]
          }
        }
        disconnect_pin [get_nets [$clock_net getName]] [get_pins [$last_stage getName]/A]
        delete_instance [get_cells [$last_stage getName]]
        delete_net [get_nets [$stage_net getName]]
        puts "clock tree: last delay stage taken out again"
        break
      }
      if {$gap < 10.0} break
      set loads {}
      foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $trunk} {
          lappend loads [get_pins [$iterm getName]]
        }
      }
      insert_buffer -net [$clock_net getName] -load_pins $loads -buffer_cell [lindex $clock_buffers 0] \
        -location $location -buffer_name register_clock_delay_$stage -net_name register_clock_delay_net_$stage
      foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $trunk} {
          set last_stage [$iterm getInst]
        }
      }
      set last_gap $gap
    }
    estimate_parasitics -placement
    set register_mean [mean_arrival [dict keys $register_pins]]
  }

  # Each memory's buffer or gate goes on the net of the ungated tree where
  # the arrival plus the delay below comes nearest to the mean arrival at
  # the registers. About 0.5 ps a micron counts against a net whose driver
  # is far away. The choice is made twice. After the first, each delay
  # below is corrected by the gap between the estimated and the timed
  # arrival at the macro, which takes in the slew and the wire of the
  # chosen net. Without it the top's event memories came out 74 and 83 ps
  # before the registers.
  for {set pass 0} {$pass < 2} {incr pass} {
    set predicted {}
    dict for {input delay} $below {
      set iterm [$block findITerm $input]
      if {[$iterm getNet] ne "NULL"} {
        disconnect_pin [get_nets [[$iterm getNet] getName]] [get_pins $input]
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      set best_cost 1e9
      foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set estimate [expr {$arrival + 0.5 * $distance + $delay}]
        if {abs($estimate - $register_mean) < $best_cost} {
          set best $net
          set best_cost [expr {abs($estimate - $register_mean)}]
          dict set predicted $input $estimate
        }
      }
      connect_pin [get_nets [$best getName]] [get_pins $input]
    }
    estimate_parasitics -placement
    if {$pass} break
    dict for {input delay} $below {
      set timed [get_property [get_pins [dict get $below_pins $input]] arrival_max_rise]
      dict set below $input [expr {$delay + $timed - [dict get $predicted $input]}]
    }
  }
  estimate_parasitics -placement
  dict for {key pins} $macro_pins {
    set pin [lindex $pins 0]
    set master [[[[$block findITerm $pin] getInst] getMaster] getName]
    set insertion [expr {[dict exists $block_insertion $master] ? [dict get $block_insertion $master] : 0.0}]
    puts [format "clock tree: %s clocked at %.1f ps, registers at %.1f ps" $pin \
      [expr {[get_property [get_pins $pin] arrival_max_rise] + $insertion}] $register_mean]
  }

  # Padding of early gated branches (1 GHz grade)
  # The tree builder balances the gated branches against the free-running
  # registers with its own estimate of their long wires. On the grade's
  # routed top of run G6, the event staging behind its gates was clocked
  # 60 ps before the merge counts that feed it. Each register gate whose
  # registers come more than 8 ps before the free-running registers of
  # their region gets buffers in front of its clock pin, placed at the
  # gate, for as long as each brings the two closer. The added wires are
  # short, so their delay holds after routing.
  if {[info exists ::env(CTS_GATE_PADDING)]} {
    estimate_parasitics -placement
    proc region_of {x} {
      if {![info exists ::column_middle]} {
        return core
      }
      return [expr {$x < $::column_middle ? "west" : "east"}]
    }
    if {[info exists column_left]} {
      set ::column_middle [expr {($column_left + $column_right) / 2}]
    }
    set region_pins {}
    foreach net $leaf_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [dict exists $register_pins [$iterm getName]]} {
          lassign [$iterm getAvgXY] found x y
          dict lappend region_pins [region_of $x] [$iterm getName]
        }
      }
    }
    set region_mean {}
    dict for {region pins} $region_pins {
      dict set region_mean $region [mean_arrival $pins]
      puts [format "clock tree: %d free-running registers in the %s region at %.1f ps" \
        [llength $pins] $region [dict get $region_mean $region]]
    }

    # Register gates on the ungated tree, with the registers behind each
    set gate_registers {}
    foreach net $tree_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match ICG* [[$inst getMaster] getName]]} continue
        set pins {}
        set below [list [[$inst findITerm GCLK] getNet]]
        while {[llength $below]} {
          set gated [lindex $below 0]
          set below [lrange $below 1 end]
          foreach load [$gated getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            if {[[[$load getInst] getMaster] getName] in [concat $clock_buffers $clock_root]} {
              lappend below [[[$load getInst] findITerm Y] getNet]
            } elseif {[dict exists $register_pins [$load getName]]} {
              lappend pins [$load getName]
            }
          }
        }
        if {[llength $pins]} {
          dict set gate_registers [$inst getName] $pins
        }
      }
    }

    set pad_cell [lindex $clock_buffers 0]
    set pad_count 0
    dict for {gate pins} $gate_registers {
      set clock_iterm [$block findITerm $gate/CLK]
      lassign [$clock_iterm getAvgXY] found x y
      set target [dict get $region_mean [region_of $x]]
      set gap [expr {$target - [mean_arrival $pins]}]
      set stages 0
      while {$gap > 8.0 && $stages < 6} {
        set location [lmap value [row_beside $x $y] {ord::dbu_to_microns $value}]
        set input_net [$clock_iterm getNet]
        insert_buffer -net [$input_net getName] -load_pins [get_pins $gate/CLK] -buffer_cell $pad_cell \
          -location $location -buffer_name gate_pad_$pad_count -net_name gate_pad_net_$pad_count
        set pad [[[$clock_iterm getNet] getFirstOutput] getInst]
        incr pad_count
        estimate_parasitics -placement
        set new_gap [expr {$target - [mean_arrival $pins]}]
        if {abs($new_gap) >= abs($gap)} {
          set pad_net [$clock_iterm getNet]
          disconnect_pin [get_nets [$pad_net getName]] [get_pins $gate/CLK]
          disconnect_pin [get_nets [$input_net getName]] [get_pins [$pad getName]/A]
          delete_instance [get_cells [$pad getName]]
          delete_net [get_nets [$pad_net getName]]
          connect_pin [get_nets [$input_net getName]] [get_pins $gate/CLK]
          estimate_parasitics -placement
          break
        }
        set gap $new_gap
        incr stages
      }
      puts [format "clock tree: gate %s, %d pad buffers, registers %.1f ps before their region" \
        $gate $stages [expr {$target - [mean_arrival $pins]}]]
    }
  }

  estimate_parasitics -placement
  repair_clock_nets

  global_connect
  write_db $build/5_cts_tree.odb
  exit
}

# Clock tree as built
report_clock_skew
report_clock_latency

# Repair at SS and FF
# The lane keeps 8 ps of hold margin, since hold inside a block reads 4 to
# 6 ps worse in flat timing than in the block alone.
set hold_margin [dict get {tla_lane 8 tla_top 2} $level]
# The resizer leaves nets with a constant driver alone, so with scan held
# by the SDC (1 GHz grade) the scan enable tree is repaired with the case
# lifted. Sign-off checks its slew in every mode.
set scan_held [expr {![info exists ::flow_scan_free]}]
if {$scan_held} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
if {$scan_held} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# Stage summary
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
file mkdir $build/reports
set summary [open $build/reports/cts_summary.txt w]
puts $summary [format "setup SS wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -max -scene SS])}] \
  [sta::total_negative_slack -max -scene SS]]
puts $summary [format "hold FF wns %.2f tns %.2f" [expr {min(0.0, [sta::worst_slack -min -scene FF])}] \
  [sta::total_negative_slack -min -scene FF]]
puts $summary [format "worst slack setup SS %.2f hold FF %.2f" [sta::worst_slack -max -scene SS] \
  [sta::worst_slack -min -scene FF]]
puts $summary [string trim $area_report]
puts $summary "cells $cells"
puts $summary [format "hold buffers %d, %.1f%% of cell area" $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $build/reports/cts_summary.txt]
report_clock_skew > $build/reports/cts_clock.txt
report_clock_latency >> $build/reports/cts_clock.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/reports/cts_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $build/reports/cts_timing.txt

global_connect
write_db $build/5_cts.odb
