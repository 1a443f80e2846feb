# tla_lane views for the top, one corner per session (CORNER=SS, TT or FF)
set_thread_count $::env(THREADS)
source $::env(KIT)
set corner $::env(CORNER)
set out $::env(BUILD_DIR)/abstract
file mkdir $out

read_db $::env(ABSTRACT_SOURCE)
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
# The lane is routed, so its clock is propagated
set ::clock_tree_built 1

# Constraints without the port driver
# write_timing_model would count the input ports' driving cell into every
# arc, which makes hold at the top look better than it is. The SDC is read
# with set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Timing model, with the corner's extracted parasitics
read_spef $::env(ABSTRACT_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tla_lane_$corner -cell_name tla_lane $out/tla_lane_$corner.lib

# Physical view
# The top's drop analysis ties the lane's whole current to the middle of each
# supply pin shape. Each M6 strap is therefore drawn as its pieces between the
# V5 vias that feed it from the lane's own M5 straps, which is where the
# current rises into M6. Only this session's copy of the pins changes, and
# every piece lies on the routed strap.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # V5 vias of the net
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          lappend vias [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set vias [lsort -integer -index 0 $vias]

    # Pieces of each strap
    set pieces {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            error "$net_name pin shape on [[$box getTechLayer] getName], expected M6"
          }
          set left {}
          foreach via $vias {
            lassign $via via_left via_right via_bottom via_top
            if {$via_top <= [$box yMin] || $via_bottom >= [$box yMax]} {
              continue
            }
            if {$via_left < [$box xMin] || $via_right > [$box xMax]} {
              continue
            }
            if {$left ne "" && $via_left > $left} {
              lappend pieces [list $left [$box yMin] $via_left [$box yMax]]
            }
            set left $via_right
          }
        }
        odb::dbBPin_destroy $pin
      }
    }
    if {[llength $pieces] == 0} {
      error "no $net_name strap of the lane is fed by two V5 vias"
    }

    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach piece $pieces {
      odb::dbBox_create $pin $m6 {*}$piece
    }
    $pin setPlacementStatus FIRM
    puts "$net_name supply pins: [llength $pieces] pieces on M6"
  }

  write_abstract_lef -bloat_occupied_layers $out/tla_lane.lef
}
