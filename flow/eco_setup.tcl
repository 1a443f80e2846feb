# Setup ECO on the routed database: threshold voltage swaps only
# A swap keeps the footprint and the pins, so no wire changes and the
# extraction of the last round stays valid. Each swap takes the slowest cell
# of the worst functional path at SS to the next faster flavor (RVT to LVT,
# LVT to SLVT), and is kept only while hold at FF stays above its margin.
set_thread_count $::env(THREADS)
source $::env(KIT)
source [file join [file dirname [info script]] eco_common.tcl]
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $::env(START_ODB)
# XOR, XNOR and half adder arcs change timing sense in the FF library
suppress_message STA 1111
define_corners SS FF TT
foreach corner {SS FF TT} {
  eco_read_liberty $corner [concat $kit_libs($corner) $::env(EXTRA_LIBS_$corner)] $build/liberty
}
set block [ord::get_db_block]
set ::sta_recovery_removal_checks_enabled 1
foreach corner {SS FF TT} {
  read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Restricted list
set handle [open $::env(CELL_LIST)]
set dont_use [split [string trim [read $handle]]]
close $handle
proc allowed {master dont_use} {
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# Faster flavor of a combinational master, or nothing
proc faster {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake|tla_)} $master]} {
    return ""
  }
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*_75t$from" $master]} {
      return "[string range $master 0 end-[string length $from]]$to"
    }
  }
  return ""
}

# Worst setup path at SS, of all paths or of those from input ports
proc worst_path {from_inputs} {
  set from [expr {$from_inputs ? [list -from [all_inputs]] : {}}]
  return [lindex [find_timing_paths -path_delay max -scenes SS {*}$from -group_path_count 1 -sort_by_slack] 0]
}

proc input_slack {} {
  return [get_property [worst_path 1] slack]
}

# Hold at FF of paths from input ports, which the last round keeps at 12 ps
proc input_hold {} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes FF -from [all_inputs] -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path_end slack]
}

# Data path cells of that path, slowest first
proc worst_path_cells {from_inputs} {
  set endpoint [get_property [worst_path $from_inputs] endpoint]
  set from [expr {$from_inputs ? [list -from [all_inputs]] : {}}]
  tee -variable text [list report_checks -path_delay max -scenes SS {*}$from -to $endpoint -format full]
  set lines [split $text "\n"]
  regexp {Startpoint: (\S+)} $text -> start
  set cells {}
  # A path from an input port has no launching cell, so its data starts at once
  set in_data [expr {[get_ports -quiet $start] ne ""}]
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay time inst pin master]} {
      if {$inst eq $start} {
        set in_data 1
        continue
      }
      if {$in_data} {
        lappend cells [list $inst $master $delay]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $cells]
}

set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 3.0}]
# Paths from input ports get more, because the flat check measures the
# input budgets from a mean clock arrival that takes in the lanes'
# registers, which was 14.3 ps later than the top's own in run M2.
set input_margin [expr {[info exists ::env(INPUT_SETUP_MARGIN)] ? $::env(INPUT_SETUP_MARGIN) : 20.0}]
set hold_floor 2.0
set input_hold_floor 12.0
set setup_before [sta::worst_slack -max -scene SS]
set hold_before [sta::worst_slack -min -scene FF]
set input_before [input_slack]
puts [format "eco_setup: before, setup SS %.2f ps (from inputs %.2f ps), hold FF %.2f ps" \
  $setup_before $input_before $hold_before]

set swaps {}
set tried {}
while {[llength $swaps] < 40} {
  if {[sta::worst_slack -max -scene SS] < $margin} {
    set from_inputs 0
  } elseif {[input_slack] < $input_margin} {
    set from_inputs 1
  } else {
    break
  }
  set done 0
  foreach cell [worst_path_cells $from_inputs] {
    lassign $cell inst master delay
    set target [faster $master]
    if {$target eq "" || [dict exists $tried $inst] || ![allowed $target $dont_use]
        || [get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    dict set tried $inst 1
    set setup_old [sta::worst_slack -max -scene SS]
    set hold_old [sta::worst_slack -min -scene FF]
    set input_old [input_slack]
    set input_hold_old [input_hold]
    replace_cell $inst $target
    set setup_new [sta::worst_slack -max -scene SS]
    set hold_new [sta::worst_slack -min -scene FF]
    set input_new [input_slack]
    set input_hold_new [input_hold]
    set gain [expr {$from_inputs ? $input_new > $input_old && $setup_new >= min($setup_old, $margin)
                                 : $setup_new > $setup_old}]
    if {!$gain || $hold_new < min($hold_old, $hold_floor) || $input_hold_new < min($input_hold_old, $input_hold_floor)} {
      replace_cell $inst $master
      puts [format "eco_setup: %s %s to %s undone, setup %.2f hold %.2f ps" $inst $master $target $setup_new $hold_new]
      continue
    }
    lappend swaps "$inst $master $target"
    puts [format "eco_setup: %s %s to %s, setup %.2f to %.2f ps (from inputs %.2f to %.2f ps), hold FF %.2f ps" \
      $inst $master $target $setup_old $setup_new $input_old $input_new $hold_new]
    set done 1
    break
  }
  if {!$done} {
    break
  }
}

set setup_after [sta::worst_slack -max -scene SS]
set hold_after [sta::worst_slack -min -scene FF]
write_db $build/5_6_setup.odb

set summary [open $reports/eco_setup_summary.txt w]
puts $summary [format "before: setup SS %.2f hold FF %.2f" $setup_before $hold_before]
puts $summary [format "after: setup SS %.2f hold FF %.2f" $setup_after $hold_after]
puts $summary [format "from inputs: setup SS %.2f to %.2f, hold FF %.2f" $input_before [input_slack] [input_hold]]
puts $summary "threshold voltage swaps [llength $swaps]"
foreach swap $swaps {
  puts $summary "  $swap"
}
close $summary
puts [exec cat $reports/eco_setup_summary.txt]
