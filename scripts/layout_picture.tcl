# Picture of the final tla_top for the README, one colour a unit
# The viewer leaves out cells smaller than a pixel unless they are
# highlighted, so only the units named here are drawn.
read_db $::env(ODB)
gui::show "
gui::set_display_controls Nets/* visible false
gui::set_display_controls Instances/Physical/* visible false
select -type Inst -name u_lane* -highlight 0
select -type Inst -name *u_macro -highlight 1
select -type Inst -name u_ingress* -highlight 2
select -type Inst -name u_xbar* -highlight 3
select -type Inst -name u_evt_buffer.g_* -highlight 4
select -type Inst -name u_evt_buffer.skid* -highlight 4
select -type Inst -name u_rec_merge* -highlight 5
select -type Inst -name u_apb* -highlight 6
gui::clear_selections
save_image -width $::env(WIDTH) $::env(PICTURE)
" false
