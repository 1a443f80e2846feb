# Scan flop replacement, sourced once the netlist is linked

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Scan enable net
set scan_en_port [$scan_block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_replace: [$scan_block getName] has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $scan_block scan_en]
    $scan_en_port connect $scan_en_net
}

# Swap every DFFHQN for the SDFH of the same drive
# The reset synchronizers are DFFASRHQN cells and are left alone. SI is tied
# low in groups of 32 flops until scan_stitch.tcl wires the chains.
set tie_master [$scan_db findMaster [lindex $kit_tie_low 0]]
set tie_pin [lindex $kit_tie_low 1]
set swapped 0
set tie_net NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$scan_block getInsts]] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no SDFH twin for $name ([$inst getName])"
    }

    # SDFH has two more pins than DFFHQN, so odb cannot swap the master in
    # place: the flop is made again under the same name with the same nets.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $scan_block $scan_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    [$inst findITerm SE] connect $scan_en_net

    if {$swapped % 32 == 0} {
        set index [expr {$swapped / 32}]
        set tie [odb::dbInst_create $scan_block $tie_master scan_tie_$index]
        set tie_net [odb::dbNet_create $scan_block scan_tie_$index]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$inst findITerm SI] connect $tie_net
    incr swapped
}

set remaining 0
foreach inst [$scan_block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} { incr remaining }
}
if {$remaining} {
    error "scan_replace: $remaining flops without a scan twin remain"
}
puts "scan_replace: $swapped flops swapped to SDFH, SE on scan_en"
