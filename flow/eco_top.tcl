# Second ECO round at the top, in the shift mode, on the routed database
# with the parasitics extracted after the first round.
#
# The first round (eco.tcl) repairs under the flow SDC, which holds the
# functional constraints with scan free. Two kinds of miss stay outside its
# view and come back at sign-off:
# - In the shift mode test_mode passes presetn and rst_n straight on, and
#   the shift SDC times the reset pins against clk. The functional SDC
#   declares the release synchronized, so no removal check existed there,
#   and removal at the synchronizers' reset pins missed by up to 30 ps.
# - New nets of the first round had no extracted parasitics when they were
#   sized, so slew on a few of them ends over the limit, and hold repair can
#   leave a last endpoint a fraction of a picosecond short (RSZ-0064).
# - Clock pins of a few leaf nets of the east tree had 77 ps of slew at TT,
#   against 60 ps, since the tree builder sizes its leaves for the Liberty
#   limit of 320 ps.
# This round reads the shift SDC and the first round's extraction, repairs
# slew, hold and removal, and puts a delay cell on each endpoint that is
# still short. The functional timing of the result is reported by the
# finish stage.
set_thread_count $::env(THREADS)
source $::env(KIT)
source [file join [file dirname [info script]] eco_common.tcl]
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_3_eco.odb
# The kit's FF library of RVT gates gives XOR, XNOR and half adder arcs
# another timing sense than the SS one. OpenSTA warns on each (STA-1111)
# and still times them with the FF tables.
suppress_message STA 1111
# TT is loaded for the clock pins' slew, whose limit is typical
define_corners SS FF TT
foreach corner {SS FF TT} {
  eco_read_liberty $corner [concat $kit_libs($corner) $::env(EXTRA_LIBS_$corner)] $build/liberty
}
set block [ord::get_db_block]
set level [$block getName]
if {$level ne "tla_top"} {
  error "eco_top.tcl serves tla_top only, not $level"
}

# Recovery and removal count as setup and hold, as at sign-off
set ::sta_recovery_removal_checks_enabled 1

# Parasitics before and after the SDC, as at sign-off
# The SDC picks the port budgets' reference pins from the clock arrivals
# while it is read. Picked without parasitics, they left hold at SS 1 ps
# and setup at FF 9 ps off sign-off's figures at the top.
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells -quiet $kit_dont_use]
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Hold margin: the 0.03 ps miss of the first round came with a margin of 2
set hold_margin 3.0
# Slew margin in percent, for the gap between this extraction and sign-off's
set slew_margin 8

# Endpoints whose worst min slack at either corner is below a margin
proc short_endpoints {margin} {
  set found {}
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

proc slew_violators {} {
  return [sta::max_slew_violation_count]
}

# Worst removal slack at the reset synchronizers' reset pins, both corners
proc reset_removal {} {
  set pins [get_pins -quiet -hierarchical *rst_sync*/RESETN]
  if {![llength $pins]} {
    error "no reset pin of a synchronizer found"
  }
  set worst ""
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 10] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} {
    error "no removal path reaches the synchronizers' reset pins"
  }
  return $worst
}

# Leaf clock nets whose register clock pins exceed a typical slew, the
# macros' and lanes' clock pins aside
proc clock_slew_nets {target} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} continue
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scenes TT] max 0 3])}]
      }
    }
    if {$slew > $target} {
      dict lappend nets [get_nets -of_objects $pin] $slew
    }
  }
  return $nets
}

set before_hold_ff [sta::worst_slack -min -scene FF]
set before_hold_ss [sta::worst_slack -min -scene SS]
set before_removal [reset_removal]
set before_slew [slew_violators]
set before_short [dict size [short_endpoints 0.0]]
# Typical slew target at the clock pins, 5 ps inside the limit of 60
set clock_slew_target 55.0
set before_clock [dict size [clock_slew_nets 60.0]]
puts [format "eco_top: before, shift min slack SS %.2f FF %.2f ps, removal at the synchronizers %.2f ps, %d endpoints below 0, %d slew violators, %d clock nets over 60 ps at TT" \
  $before_hold_ss $before_hold_ff $before_removal $before_short $before_slew $before_clock]

set cells_before [eco_route_start $block]

# Clock leaf drivers
# A leaf over the target gets its driver one size up. One that is still
# over at the largest size is cut in two along its longer side, and each
# half gets a buffer of that size at its middle. Both halves then sit one
# stage deeper than the rest of the tree, which the hold repair below and
# the sign-off's skew check see. The leaves of the event
# buffer's gated clocks were built with all their drivers at one point and
# loads along 75 um of the east region.
set next_size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# One pass only, since an edited net has no extracted parasitics until the
# stage extracts again.
set clock_fixes 0
dict for {clock_net slews} [clock_slew_nets $clock_slew_target] {
  set net [get_full_name $clock_net]
  set driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock net $net has no single driver"
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set loads [get_pins -of_objects $clock_net -filter "direction==input"]
  if {[dict exists $next_size $master]} {
    replace_cell $cell [dict get $next_size $master]
    puts [format "eco_top: clock net %s, %.1f ps at TT, driver %s from %s to %s" $net \
      [tcl::mathfunc::max {*}$slews] [get_full_name $cell] $master [dict get $next_size $master]]
  } elseif {[string match BUF* $master] && [llength $loads] > 1} {
    set placed {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend placed [list $pin $x $y]
    }
    set box [[sta::sta_to_db_net $clock_net] getTermBBox]
    set axis [expr {[$box dy] > [$box dx] ? 2 : 1}]
    set placed [lsort -integer -index $axis $placed]
    set middle [expr {[llength $placed] / 2}]
    foreach half [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] side {a b} {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $half {
        lappend pins [lindex $load 0]
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $half]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $half]}]]]
      insert_buffer -net $clock_net -load_pins $pins -buffer_cell [lindex [get_lib_cells $master] 0] \
        -location $location -buffer_name clock_eco_$clock_fixes$side -net_name clock_eco_net_$clock_fixes$side
    }
    puts [format "eco_top: clock net %s, %.1f ps at TT, its %d loads in two halves behind drivers at their middles" \
      $net [tcl::mathfunc::max {*}$slews] [llength $loads]]
  } else {
    puts "eco_top: clock net $net is driven by $master, left as it is"
  }
  incr clock_fixes
}

# Slew repair without delay cells, with a margin
set delay_cells [get_lib_cells -quiet HB*_ASAP7_75t_*]
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin
set slew_splits [eco_split_slow_nets 32 slew_split_shift BUFx8_ASAP7_75t_R]
unset_dont_use $delay_cells
set_dont_use [get_lib_cells -quiet $kit_dont_use]

# Hold and removal repair
repair_timing -hold -hold_margin $hold_margin

# Endpoints still short get a delay cell on their pin, up to three rounds.
# The bar is 1 ps rather than the margin, so that paths that met hold keep
# their setup slack in func.
set delay_cell HB1xp67_ASAP7_75t_R
set patched 0
for {set round 0} {$round < 3} {incr round} {
  set short [short_endpoints 1.0]
  if {![dict size $short]} break
  dict for {pin slack} $short {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      puts "eco_top: [get_full_name $pin] is a port, left to the report"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_cell [lindex [get_lib_cells $delay_cell] 0] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$patched -net_name hold_eco_net_$patched
    puts [format "eco_top: %s at %.3f ps gets %s" [get_full_name $pin] $slack $delay_cell]
    incr patched
  }
}
eco_detailed_placement $block $cells_before
check_placement -verbose

lassign [eco_route_finish $block $cells_before $reports/eco_top_drc.rpt] rerouted markers
puts "eco_top: $rerouted nets routed again, $markers markers"

write_db $build/5_4_eco.odb

# Timing with parasitics extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_4_eco.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_4_eco.spef
}
set summary [open $reports/eco_top_summary.txt w]
puts $summary "shift mode, parasitics extracted before and after"
puts $summary [format "before: min slack SS %.2f FF %.2f, removal at the synchronizers %.2f, endpoints below 0: %d, slew violators %d" \
  $before_hold_ss $before_hold_ff $before_removal $before_short $before_slew]
puts $summary [format "after: min slack SS %.2f FF %.2f, removal at the synchronizers %.2f, endpoints below 0: %d, slew violators %d" \
  [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] [reset_removal] \
  [dict size [short_endpoints 0.0]] [slew_violators]]
puts $summary [format "after: setup slack SS %.2f (shift period)" [sta::worst_slack -max -scene SS]]
puts $summary [format "clock nets over 60 ps at TT: before %d, after %d (%d driver changes)" $before_clock \
  [dict size [clock_slew_nets 60.0]] $clock_fixes]
puts $summary "nets split for slew $slew_splits"
puts $summary "delay cells put on short endpoints $patched"
puts $summary "nets routed again $rerouted"
puts $summary "drc markers $markers"
close $summary
puts [exec cat $reports/eco_top_summary.txt]
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_top_timing.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded >> $reports/eco_top_timing.txt
report_check_types -max_slew -violators >> $reports/eco_top_timing.txt
