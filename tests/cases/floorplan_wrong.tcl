# A lane floorplan with three planted faults, for the floorplan check's self-test
read_db $::env(SOURCE)
set block [ord::get_db_block]

# Mirrored macro
set bearer_ram [$block findInst u_bearer_ram1.u_macro]
$bearer_ram setPlacementStatus PLACED
$bearer_ram setOrient MY

# Pin channel narrowed to about 1 um
set flow_ram [$block findInst u_flow_ram2.u_macro]
$flow_ram setPlacementStatus PLACED
lassign [$flow_ram getLocation] x y
$flow_ram setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y

# Record pin moved to the west edge
set pin [lindex [[$block findBTerm {rec_data[5]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 $y0 $width $y1

write_db $::env(TARGET)
