# Last ECO round at the top, on the second round's routed database and its
# own extraction.
#
# The second round puts its delay cells on endpoints that are short before
# its reroute. A few fall short only after it, once the new wires are
# extracted (u_ingress0.port_data[101]/SI in run T6). The leaves of the event
# buffer's gated output clock also stayed over the typical slew limit with
# BUFx16f drivers, the largest buffer of the list. This round works from the
# extraction that sign-off reads, with margins for the change that its own
# reroute brings, and reports the slack on its own extraction.
set_thread_count $::env(THREADS)
source $::env(KIT)
source [file join [file dirname [info script]] eco_common.tcl]
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_4_eco.odb
# XOR, XNOR and half adder arcs change timing sense in the FF library
suppress_message STA 1111
define_corners SS FF TT
foreach corner {SS FF TT} {
  eco_read_liberty $corner [concat $kit_libs($corner) $::env(EXTRA_LIBS_$corner)] $build/liberty
}
set block [ord::get_db_block]
if {[$block getName] ne "tla_top"} {
  error "eco_last.tcl serves tla_top only, not [$block getName]"
}
set ::sta_recovery_removal_checks_enabled 1

# Parasitics before and after the SDC, as at sign-off
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells -quiet $kit_dont_use]
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_4_eco.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
define_process_corner -ext_model_index 0 X

# Hold margins
# A path from an input port on clk gets 12 ps. Flat timing takes the lanes'
# registers into the mean clock arrival that the port budgets start from,
# which moved the reference 9 ps earlier at SS than at the top alone (run T6,
# scan_in[17] to u_ingress0.entry_data[588]/SI at +8.4 ps here and -0.66 ps
# flat). Register paths get 3 ps, which covers the change that a reroute
# brings to a neighbour's coupling.
set register_margin 3.0
set port_margin 12.0

# Endpoints under their margin at SS or FF, with their worst slack
proc hold_short {register_margin port_margin} {
  set found {}
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max $port_margin] {
      set slack [get_property $path_end slack]
      set clock [get_property $path_end endpoint_clock]
      set from_port [expr {[sta::sta_to_db_pin [get_property $path_end startpoint]] eq "NULL"
                           && $clock ne "" && $clock ne "NULL" && [get_full_name $clock] eq "clk"}]
      if {!$from_port && $slack >= $register_margin} continue
      set pin [get_property $path_end endpoint]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

# Register clock pins over a typical slew, by leaf net, the lanes aside
proc leaf_slews {limit} {
  set scene [sta::find_scenes TT]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} continue
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
      }
    }
    # Keyed by the database's name, which escapes the brackets of a bus bit
    # and is what split_leaf looks up
    if {$worst > $limit} {
      dict lappend nets [[$iterm getNet] getName] $worst
    }
  }
  return $nets
}

# A delay cell on each short endpoint, in up to three steps
set delay_cell_name HB1xp67_ASAP7_75t_R
set delay_cell [lindex [get_lib_cells $delay_cell_name] 0]
set patched 0
proc patch_short {register_margin port_margin} {
  global delay_cell delay_cell_name patched
  for {set step 0} {$step < 3} {incr step} {
    set short [hold_short $register_margin $port_margin]
    if {![dict size $short]} break
    dict for {pin slack} $short {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        puts "eco_last: output port [get_full_name $pin] at $slack ps is left to the report"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_last_$patched -net_name hold_last_net_$patched
      puts [format "eco_last: %s at %.3f ps gets %s" [get_full_name $pin] $slack $delay_cell_name]
      incr patched
    }
  }
}

# A second driver for a clock leaf
# The clone has the same master and input net, so the leaf keeps its depth
# in the tree. The loads are cut in two along the longer side of their box,
# the second half moves to the clone, and each driver goes to the middle of
# its half.
proc split_leaf {net_name clone_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $net_name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "eco_last: clock net $net_name is driven by [$master getName], left as it is"
    return 0
  }
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set box [$net getTermBBox]
  set loads [lsort -integer -index [expr {[$box dy] > [$box dx] ? 2 : 1}] $loads]
  set middle [expr {[llength $loads] / 2}]

  set clone [odb::dbInst_create $block $master $clone_name]
  set clone_net [odb::dbNet_create $block ${clone_name}_net]
  $clone_net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] \
          target [list $inst $clone] {
    set sum_x 0
    set sum_y 0
    foreach load $half {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
      if {$target eq $clone} {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    set x [expr {$sum_x / [llength $half] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $half] - [$master getHeight] / 2}]
    $target setLocation $x $y
    $target setPlacementStatus PLACED
  }
  puts [format "eco_last: clock net %s, %d loads, second driver %s on %s" $net_name \
    [llength $loads] $clone_name [$input_net getName]]
  return 1
}

# Before
set clock_slew_limit 60.0
set before_hold_ss [sta::worst_slack -min -scene SS]
set before_hold_ff [sta::worst_slack -min -scene FF]
set before_short [dict size [hold_short 0.0 0.0]]
set before_margin [dict size [hold_short $register_margin $port_margin]]
set before_clock [dict size [leaf_slews $clock_slew_limit]]
puts [format "eco_last: before, min slack SS %.2f FF %.2f ps, %d endpoints below 0, %d under their margin, %d clock leaves over %.0f ps at TT" \
  $before_hold_ss $before_hold_ff $before_short $before_margin $before_clock $clock_slew_limit]

# Clock leaves, then hold
# Leaves are split down to 5 ps under the limit. The halves' shorter wires
# bring their clock a little earlier, so hold is judged after the split.
set cells_before [eco_route_start $block]
set clock_splits 0
dict for {net slews} [leaf_slews [expr {$clock_slew_limit - 5.0}]] {
  puts [format "eco_last: clock net %s at %.1f ps" $net [tcl::mathfunc::max {*}$slews]]
  incr clock_splits [split_leaf $net clock_last_$clock_splits]
}
patch_short $register_margin $port_margin
eco_detailed_placement $block $cells_before
check_placement -verbose
# Nets that the shift round's router left with markers are routed again
# too. At the top built from synthesis, 187 markers of the first round
# stayed through all of its router's iterations, and the shift round's
# router cleared them.
lassign [eco_route_finish $block $cells_before $reports/eco_last_drc.rpt \
  [glob -nocomplain $reports/eco_top_drc.rpt]] rerouted markers
puts "eco_last: $rerouted nets routed again, $markers markers"

# The database is written ahead of the extraction, because extraction
# rewrites the wires of every net. Written after it, the final GDS lost the
# router's patches and the enclosures of its vias (18,417 V1 enclosure and
# 15,128 M2 minimum-area markers at sign-off).
write_db $build/5_5_eco.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_5_eco.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build/5_5_eco.spef
}

# Summary
set summary [open $reports/eco_last_summary.txt w]
puts $summary "shift mode, parasitics extracted before and after"
puts $summary [format "before: min slack SS %.2f FF %.2f, endpoints below 0: %d, under margin: %d, clock leaves over %.0f ps at TT: %d" \
  $before_hold_ss $before_hold_ff $before_short $before_margin $clock_slew_limit $before_clock]
puts $summary [format "after: min slack SS %.2f FF %.2f, endpoints below 0: %d, under margin: %d, clock leaves over %.0f ps at TT: %d" \
  [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] [dict size [hold_short 0.0 0.0]] \
  [dict size [hold_short $register_margin $port_margin]] $clock_slew_limit [dict size [leaf_slews $clock_slew_limit]]]
puts $summary [format "after: setup slack SS %.2f (shift period), slew violators %d" \
  [sta::worst_slack -max -scene SS] [sta::max_slew_violation_count]]
puts $summary "hold margins: register paths $register_margin ps, paths from input ports $port_margin ps"
puts $summary "clock leaves split $clock_splits"
puts $summary "delay cells put on short endpoints $patched"
puts $summary "nets routed again $rerouted"
puts $summary "drc markers $markers"
close $summary
puts [exec cat $reports/eco_last_summary.txt]
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_last_timing.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded >> $reports/eco_last_timing.txt
report_check_types -max_slew -violators >> $reports/eco_last_timing.txt
