# Constraint check of a synthesized netlist at SS, one mode per session
source [file join [file dirname [info script]] kit.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/$level/1_synth.v"}]
set sdc constraints/$level.$mode.sdc
set report_dir [file dirname $netlist]/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Views
source $kit_dir/liberty_suppressions.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib $kit_libs(SS) {
    read_liberty $lib
}
if {$level eq "tla_top"} {
    set abstract [expr {[info exists ::env(LANE_ABSTRACT)] ? $::env(LANE_ABSTRACT) : "$build_dir/tla_lane/abstract"}]
    read_lef $abstract/tla_lane.lef
    read_liberty $abstract/tla_lane_SS.lib
}
read_verilog $netlist
link_design $level

# Constraints
# OpenSTA only warns about a name that matches nothing, so every message of
# read_sdc and check_setup fails the check.
set failures {}
utl::redirectStringBegin
if {[catch {read_sdc $sdc} message]} {
    puts "ERROR read_sdc: $message"
}
set sdc_messages [utl::redirectStringEnd]
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift mode every register behind a clock gate reads as unclocked. The
# endpoints are then counted again with scan_en free, which changes no clock
# and no port delay.
if {$mode eq "shift" && [regexp {^\s*Warning: There (is|are) \d+ unconstrained endpoints?\.?\s*(\n\s+\S+)*\s*$} $setup_messages]} {
    regexp {\d+} $setup_messages count
    puts "note: $count endpoints read as unconstrained with scan_en held at 1, checked again with scan_en free"
    unset_case_analysis [get_ports scan_en]
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set setup_messages [utl::redirectStringEnd]
    set_case_analysis 1 [get_ports scan_en]
}
foreach line [split "$sdc_messages\n$setup_messages" "\n"] {
    if {[string trim $line] ne ""} { lappend failures $line }
}

# Timing with ideal clocks and no wires
set log $report_dir/sdc_$mode.txt
tee -quiet -file $log {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}}
tee -quiet -append -file $log {report_checks -path_delay min -group_path_count 3}
tee -quiet -append -file $log {report_worst_slack -max}
tee -quiet -append -file $log {report_worst_slack -min}
tee -quiet -append -file $log {report_tns}

if {[llength $failures]} {
    puts "FAIL $level $mode:"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts [format "PASS %s %s: check_setup clean, setup %.1f ps and hold %.1f ps worst slack at SS (ideal clocks, no wires)" \
    $level $mode [worst_slack -max] [worst_slack -min]]
exit 0
