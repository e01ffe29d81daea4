# Setup timing of the placed design at the slow corner, after a timing repair
# on a copy: the figure the RTL is held to before the clock tree.
# PLACED_DB names the database, REPORT the report file.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPO_DIR)/flow/xcvr.sdc
source $::env(REPO_DIR)/flow/layer_rc_corners.tcl
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# repair as the flow does after the tree, without the tree
set_dont_use {sg13g2_IOPad* sg13g2_lgcp* sg13g2_sighold sg13g2_slgcp* sg13g2_dlygate*}
# OpenSTA's own figures are in seconds
set before [expr {[sta::worst_slack_cmd max] * 1e9}]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
estimate_parasitics -placement

# worst slack by unit
set report [open $::env(REPORT) w]
puts $report [format "setup before repair %.3f ns, after %.3f ns, TNS %.1f ns" \
  $before [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# stage 5 of the error loop, which keeps 1.5 ns for the late change
source $::env(REPO_DIR)/scripts/stage5.tcl
if {[catch {stage5_path} stage5]} {
  error "place_timing: $stage5"
}
puts $report [format "error-loop stage 5 worst slack %.3f ns, from %s to %s" [get_property $stage5 slack] \
  [get_full_name [get_property $stage5 startpoint]] [get_full_name [get_property $stage5 endpoint]]]
set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  regsub {^(u_[a-z_]+)(\.(gen_[a-z]+\\?\[[0-9]+\\?\]\.)?u_[a-z_]+[0-9]?)?.*} $endpoint {\1\2} unit
  set slack [get_property $path slack]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}
puts $report [format "%-36s %9s %9s  %s" unit endpoints "slack ns" "worst endpoint"]
dict for {unit entry} $worst {
  puts $report [format "%-36s %9d %9.3f  %s" $unit [dict get $count $unit] {*}$entry]
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 3
