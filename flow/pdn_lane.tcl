# tla_lane power grid
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/2_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the lane's supply pins, so they run over the macros too
# and the top can drop onto them anywhere from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Context macros
# Their supply pins are M4 rails across the whole macro, so M5 straps over
# each macro pick them up and join the M6 straps above.
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Grid checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
