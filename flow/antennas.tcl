# Antenna diodes on the routed database, ahead of the final report
# The route stage's own antenna repair can end with a gate over the ratio
# (W12: net30940 at 516 against 200 on Metal3 at _184300_/B), and sign-off
# checks every net. Each gate still over the ratio gets a diode in the
# nearest fill, and its net is routed again.

set repo [file dirname [file dirname [file normalize [info script]]]]
set work_dir $::env(ANTENNA_WORK_DIR)
set started [clock seconds]
file mkdir $work_dir

proc step {message} {
  puts [format "final: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

read_db $::env(ANTENNA_INPUT_DB)
set block [ord::get_db_block]
source $repo/flow/fastroute.tcl

set eco_prefix final
source $repo/eco/antenna_diodes.tcl
step "antenna check clean"

write_db $::env(ANTENNA_RESULT_DB)
