# Scan chain stitching, sourced after detailed placement

set scan_block [ord::get_db_block]
array unset scan_clock_roots
array unset flop_domain
array unset is_first_stage
array unset is_follower
array unset follower
set scan_db [ord::get_db]
set scan_level [$scan_block getName]

# Chains of each level by clock port, as scan port bits
# Bits 15 to 0 of the top belong to the lanes, which stitch their own chains.
set chain_plan [dict get {
    tla_lane {clk {0 1 2 3}}
    tla_top {clk {16 17 18 19} pclk {20}}
} $scan_level]

# Driver of a net as {port name} or {pin iterm}
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {none {}}
}

# Clock port that a clock net comes from, through buffers and clock gates
proc scan_clock_root {net} {
    global scan_clock_roots
    set start $net
    while {![info exists scan_clock_roots($net)]} {
        lassign [scan_driver $net] kind driver
        if {$kind eq "none"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        if {$kind eq "port"} {
            set scan_clock_roots($net) $driver
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$start getName] passes through [$inst getName] ($master)"
        }
    }
    set scan_clock_roots($start) $scan_clock_roots($net)
    return $scan_clock_roots($net)
}

# Flop that drives a D pin, through buffers and inverters only
proc scan_data_source {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [scan_driver $net] kind driver
        if {$kind ne "pin"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Scan flops by clock domain
set placed 1
set domains {}
foreach inst [$scan_block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_plan $domain]} {
        error "scan_stitch: [$inst getName] is clocked from $domain, which has no chain"
    }
    dict lappend domains $domain $inst
    set flop_domain($inst) $domain
    if {![$inst isPlaced]} { set placed 0 }
}

# Flops fed from the other clock
# A synchronizer's first stage, or a register that captures held data, takes
# its data straight from a flop of the other clock. None may end a chain, and
# one that feeds a flop of its own clock (a second stage) is chained
# straight into it, so that its output reaches no other flop.
foreach inst [array names flop_domain] {
    set source [scan_data_source $inst]
    if {$source eq "NULL" || ![info exists flop_domain($source)]} continue
    if {$flop_domain($source) ne $flop_domain($inst)} {
        set is_first_stage($inst) 1
    }
}
foreach inst [array names flop_domain] {
    set source [scan_data_source $inst]
    if {$source ne "NULL" && [info exists is_first_stage($source)]
        && $flop_domain($source) eq $flop_domain($inst) && ![info exists follower($source)]} {
        set follower($source) $inst
        set is_follower($inst) 1
    }
}

# Order within a domain
# Placed flops are ordered in a serpentine over horizontal strips of 20 rows,
# so that each chain covers a band of the block. Unplaced flops keep the order
# of their names.
set strip_height [ord::microns_to_dbu [expr {20 * 0.27}]]
proc scan_order {flops placed strip_height} {
    if {!$placed} {
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    }
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# Chains
set report_dir [expr {[info exists ::env(BUILD_DIR)] ? "$::env(BUILD_DIR)/reports" : "build/$scan_level/reports"}]
file mkdir $report_dir
set chains {}
dict for {domain bits} $chain_plan {
    if {![dict exists $domains $domain]} {
        error "scan_stitch: no scan flops on $domain"
    }
    set units {}
    foreach inst [scan_order [dict get $domains $domain] $placed $strip_height] {
        if {[info exists is_follower($inst)]} continue
        if {[info exists follower($inst)]} {
            lappend units [list $inst $follower($inst)]
        } else {
            lappend units [list $inst]
        }
    }

    # Balanced split
    # The last unit that does not end on a flop fed from the other clock is
    # moved to the end of its chain.
    set remaining [llength [dict get $domains $domain]]
    set chain_count [llength $bits]
    foreach bit $bits {
        set target [expr {($remaining + $chain_count - 1) / $chain_count}]
        set taken {}
        set length 0
        while {[llength $units] && $length < $target} {
            lappend taken [lindex $units 0]
            incr length [llength [lindex $units 0]]
            set units [lrange $units 1 end]
        }
        for {set index [expr {[llength $taken] - 1}]} {$index >= 0} {incr index -1} {
            if {![info exists is_first_stage([lindex $taken $index end])]} break
        }
        if {$index < 0} {
            error "scan_stitch: every flop of chain $bit is fed from the other clock"
        }
        set taken [concat [lreplace $taken $index $index] [list [lindex $taken $index]]]
        set chain [concat {*}$taken]
        incr remaining -$length
        incr chain_count -1
        lappend chains [list $bit $domain $chain]
    }
}

# Wiring
set and_master [$scan_db findMaster $kit_and_cell]
set scan_en_net [[$scan_block findBTerm scan_en] getNet]
foreach entry $chains {
    lassign $entry bit domain chain
    set scan_in [$scan_block findBTerm "scan_in\[$bit\]"]
    set scan_out [$scan_block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: scan_in\[$bit\] or scan_out\[$bit\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $scan_block "scan_in_$bit"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $scan_block "scan_[$inst getName]"]
            $qn connect $net
        }
    }

    # The port's own net loses its tie-off driver (a tie cell, or a buffer
    # from one), unless that net also feeds logic.
    set out_net [$scan_out getNet]
    set loads {}
    if {$out_net ne "NULL"} {
        set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    if {$out_net eq "NULL" || [llength $loads]} {
        if {$out_net ne "NULL"} { $scan_out disconnect }
        set out_net [odb::dbNet_create $scan_block "scan_out_$bit"]
        $scan_out connect $out_net
    } else {
        lassign [scan_driver $out_net] kind driver
        if {$kind eq "pin"} { $driver disconnect }
    }

    # scan_out is held at 0 outside shift, so it never toggles in functional mode.
    set gate [odb::dbInst_create $scan_block $and_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $scan_en_net
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $out_net
    if {$placed} {
        $gate setLocation {*}[[lindex $chain end] getLocation]
        $gate setPlacementStatus PLACED
    }
}

# Tie-offs left without loads
# The SI ties of scan_replace.tcl, the scan_out tie-off and any buffers that
# repair placed on them now drive nothing, and are removed back to the tie.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$scan_block getInsts] {
        if {![regexp {^(TIELO|TIEHI|BUF|HB)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}
if {$placed} {
    detailed_placement
}

# Report
set handle [open $report_dir/scan_chains.txt w]
puts $handle "Scan chains of $scan_level, [expr {$placed ? {ordered by placement} : {in name order (unplaced)}}]"
puts $handle "SDFH has only an inverting QN, so a chain of n flops inverts n times."
puts $handle "Flops fed from the other clock: [array size is_first_stage], none at a chain's end,\
    [array size follower] chained straight into their second stage."
puts $handle ""
puts $handle [format "%-6s %-8s %-6s %7s %11s" chain bit clock length inversions]
foreach entry $chains {
    lassign $entry bit domain chain
    puts $handle [format "%-6d %-8s %-6s %7d %11d" [lsearch $chains $entry] "\[$bit\]" $domain [llength $chain] [llength $chain]]
}
foreach entry $chains {
    lassign $entry bit domain chain
    puts $handle "\nscan_in\[$bit\] to scan_out\[$bit\] on $domain, [llength $chain] flops"
    set position 0
    foreach inst $chain {
        puts $handle [format "%6d %s" [incr position] [string map {\\ {}} [$inst getName]]]
    }
}
close $handle
puts "scan_stitch: [llength $chains] chains, lengths [lmap entry $chains {llength [lindex $entry 2]}]"
