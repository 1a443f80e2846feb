# ASAP7 views and cell choices, shared by yosys and openroad

set kit_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set kit_cells_dir [file normalize [file join [file dirname [info script]] .. \
    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] cells]]

# Liberty is read from the copies that scripts/restricted_cells.py unzips.
if {![file exists $kit_cells_dir/dont_use.txt] || ![file isdirectory $kit_cells_dir/lib]} {
    error "kit: $kit_cells_dir is missing, run 'make cells' first"
}

# Physical views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_vts {R L SL}
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_macro_names {fakeregfile_128x64 fakeram_256x64}
set kit_macro_lefs {}
set kit_macro_libs {}
foreach macro $kit_macro_names {
    lappend kit_macro_lefs $kit_dir/lef/$macro.lef
    lappend kit_macro_libs $kit_cells_dir/lib/$macro.lib
}

# Liberty by corner
# The macros ship a typical view only, so the same file serves every corner
# and the SDC derates them by 10%.
set kit_vt_tags {R RVT L LVT SL SLVT}
set kit_lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {SS TT FF} {
    set kit_libs($corner) {}
    foreach vt $kit_vts {
        set tag [dict get $kit_vt_tags $vt]
        dict for {group date} $kit_lib_groups {
            lappend kit_libs($corner) $kit_cells_dir/lib/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib
        }
    }
    lappend kit_libs($corner) {*}$kit_macro_libs
}
foreach path [concat $kit_libs(SS) $kit_libs(TT) $kit_libs(FF)] {
    if {![file exists $path]} { error "kit: $path is missing, run 'make cells' again" }
}

# Restricted list (multi-bit flops are not loaded)
set kit_dont_use {}
set handle [open $kit_cells_dir/dont_use.txt]
foreach name [split [read $handle] "\n"] {
    if {[regexp {^DFFHQN[HV]\d} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name]} { lappend kit_dont_use $name }
}
close $handle
if {![llength $kit_dont_use]} { error "kit: $kit_cells_dir/dont_use.txt is empty" }

# Cells the flow places by name
# Flops and clock gates are RVT. Synthesis maps logic to RVT and LVT, and
# SLVT is left to timing repair, which keeps it far below its 25% budget.
set kit_flop_cell DFFHQNx2_ASAP7_75t_R
set kit_async_flop_cell DFFASRHQNx1_ASAP7_75t_R
set kit_scan_flop_prefix SDFH
set kit_clock_gate_cell ICGx2_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_buffer_cell BUFx2_ASAP7_75t_R
set kit_and_cell AND2x2_ASAP7_75t_R
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set kit_port_driver BUFx4_ASAP7_75t_R
set kit_site asap7sc7p5t
