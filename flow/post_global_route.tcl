# Bank clocks and judgement before detailed routing
# Detailed routing takes hours at this size. Global routing already stops on
# overflow; this stops on a setup miss that detailed routing would not mend.
# The database is written first, so that the miss can be studied.

set setup_limit [expr {[info exists ::env(GRT_SETUP_LIMIT)] ? $::env(GRT_SETUP_LIMIT) : -1.0}]

source $::env(FLOW_DIR)/bank_retune.tcl

report_worst_slack -max
report_worst_slack -min
report_tns

# failing setup endpoints by unit, two levels deep, lanes together
set count {}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[[0-9]+\]} [get_full_name [$path_end pin]] {[*]} name
  set unit [join [lrange [split $name .] 0 1] .]
  set slack [expr {[$path_end slack] * 1e9}]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
foreach unit [lsort [dict keys $count]] {
  puts [format "setup misses: %-32s %6d endpoints, worst %.3f ns" $unit [dict get $count $unit] [dict get $worst $unit]]
}

set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$wns < $setup_limit} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error [format "setup WNS %.3f ns after global routing is worse than %.1f ns: detailed routing not started" $wns $setup_limit]
}
