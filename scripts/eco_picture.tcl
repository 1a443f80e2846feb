# Picture of the top's west region after an ECO, with the cells that the
# ECO added in one colour and the 1.0 units around them in others
read_db $::env(ODB)
set block [ord::get_db_block]

# Cells that the start database does not have
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set before {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set before [$inst getName] 1
}
set added {}
# Fill and decap that the finish stage put in are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
  if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
puts "eco_picture: [llength $added] cells added"
if {![llength $added]} {
  error "$::env(ODB) adds no cell to $::env(START_ODB)"
}

# West region: from the die's west edge to the lanes' west edge, full height
set lane [$block findInst u_lane0]
set die [$block getDieArea]
set right [ord::dbu_to_microns [[$lane getBBox] xMin]]
set top [ord::dbu_to_microns [$die yMax]]

set commands "
gui::set_display_controls Nets/* visible false
gui::set_display_controls Instances/Physical/* visible false
select -type Inst -name u_ingress* -highlight 2
select -type Inst -name u_xbar* -highlight 3
select -type Inst -name u_apb* -highlight 6
"
# Names are glob patterns to select, so their brackets are escaped
foreach name $added {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  append commands "select -type Inst -name [list $pattern] -highlight 1\n"
}
append commands "
gui::clear_selections
save_image -area {0 0 $right $top} -width $::env(WIDTH) $::env(PICTURE)
"
gui::show $commands false
