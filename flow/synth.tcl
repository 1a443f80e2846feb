# Synthesis of tla_lane or tla_top on the restricted ASAP7 list
yosys -import
source [file join [file dirname [info script]] kit.tcl]

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_dir/$level"}]
file mkdir $out_dir/reports

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_libs(SS)

# RTL
# The top sees the lane as a black box because the lane is hardened on its
# own, and its timing view comes from the lane's flow.
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set slang_args [list --top $level --compat=vcs --ignore-assertions --keep-hierarchy -D SYNTHESIS]
if {$level eq "tla_top"} {
    lappend slang_args --blackboxed-module tla_lane
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# The front end copies the lane's own parameters onto each black-box
# instance, and the back end has no use for them.
if {$level eq "tla_top"} {
    set dumped [tee -q -s result.string dump t:tla_lane]
    foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
        setparam -unset $name t:tla_lane
    }
}

# Generic synthesis
# Adders stay as generic gates (no FA/HA map) and the generic ABC pass is
# skipped, so that the one technology ABC pass below sees every path whole.
synth -top $level -flatten -noabc -extra-map $kit_dir/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops
# Each register bit is named after its wire before mapping, so that names
# survive into the netlist for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*
set flop_lib [lsearch -inline -glob $kit_libs(SS) *SEQ_RVT_SS*]
dfflibmap -liberty $flop_lib \
    -dont_use DFFHQNx1* -dont_use DFFHQNx3* -dont_use DFFHQx4* -dont_use DFFL* \
    -dont_use DHL* -dont_use DLL* -dont_use SDF* -dont_use ICG*
opt
setundef -zero

# Technology mapping
# ABC maps for delay against a 400 ps target with RVT and LVT logic. Below
# about 400 ps the lane's longest register path stops improving, and SLVT is
# left to timing repair so that it stays well inside its 25% budget.
set abc_libs {}
foreach path $kit_libs(SS) {
    if {[regexp {_(AO|OA|INVBUF|SIMPLE)_(R|L)VT_} $path]} {
        lappend abc_libs -liberty $path
    }
}
set abc_dont_use {}
foreach name [concat $kit_dont_use TIEHI* TIELO* HB*] {
    lappend abc_dont_use -dont_use $name
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit_buffer_cell"
puts $handle "set_load 4.0"
close $handle
abc {*}$abc_libs {*}$abc_dont_use -constr $constraints -D 400 \
    -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

# Flatten and clean-up
# Modules marked keep_hierarchy in the RTL are mapped on their own and only
# flattened here, after the last opt_merge, so that registers copied on
# purpose (one per lane) stay separate.
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_buffer_cell A Y
check -assert -mapped

# Reports
set stat_args {}
foreach path $kit_libs(SS) {
    lappend stat_args -liberty $path
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

# Summary by cell class
set handle [open $out_dir/reports/synth_stat.txt]
set report [read $handle]
close $handle
array set count {cells 0 flops 0 gates 0 buffers 0 macros 0 blocks 0 R 0 L 0 SL 0}
set area 0.0
foreach {-> number cell_area cell} [regexp -all -line -inline {^\s+(\d+)\s+(\S+)\s+([A-Za-z]\w+)$} $report] {
    if {$cell in {wires ports cells memories processes}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        if {$cell in $kit_macro_names} { incr count(macros) $number } else { incr count(blocks) $number }
        continue
    }
    incr count(cells) $number
    incr count($vt) $number
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $cell]} { incr count(flops) $number }
    if {[regexp {^ICG} $cell]} { incr count(gates) $number }
    if {[regexp {^(BUF|HB|TIE)} $cell]} { incr count(buffers) $number }
}
set handle [open $out_dir/reports/synth_stat.txt a]
puts $handle "\nSummary of $level"
puts $handle [format "  %-34s %8d" "standard cells" $count(cells)]
puts $handle [format "  %-34s %8d" "of which flops" $count(flops)]
puts $handle [format "  %-34s %8d" "of which clock gates" $count(gates)]
puts $handle [format "  %-34s %8d" "of which buffers and ties" $count(buffers)]
foreach vt $kit_vts {
    puts $handle [format "  %-34s %8d  %5.1f%%" "${vt}VT cells" $count($vt) [expr {100.0 * $count($vt) / max(1, $count(cells))}]]
}
puts $handle [format "  %-34s %8.1f" "standard cell area (um2)" $area]
puts $handle [format "  %-34s %8d" "macros" $count(macros)]
puts $handle [format "  %-34s %8d" "hardened blocks" $count(blocks)]
close $handle
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
