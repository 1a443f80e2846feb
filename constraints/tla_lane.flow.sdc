# tla_lane constraints for placement, clock tree and repair

# The functional constraints with scan_en and test_mode left free. The shift
# paths then get setup and hold repair at the functional clock, which covers
# the 10 ns shift mode, and no clock gate sees a constant test enable.
set ::flow_scan_free 1
source [file join [file dirname [info script]] tla_lane.func.sdc]
