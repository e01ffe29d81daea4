# Worst path of the error loop's stage 5, shared by the placed-timing script
# and the clock report
# It ends at the banks' error registers and must start at one of the hub's
# error register copies that feed only the banks, or in the guard revision at
# a copy's guard decision, a spare flop beside the copy. A path from anywhere
# else means that the error stage has changed, so this stops with an error.
proc stage5_ends {} {
  set ends [get_pins -quiet {u_receive.gen_lane*.u_lane.error_q*/D u_receive.u_dfe*.error_q*/D}]
  if {![llength $ends]} {
    error "no bank error registers found"
  }
  return $ends
}

proc stage5_path {args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -to [stage5_ends] {*}$args] 0]
  if {$path eq ""} {
    error "no stage-5 path found"
  }
  set start [get_full_name [get_property $path startpoint]]
  if {![string match {u_receive.u_hub.u_*_error.*} $start] && ![string match {spare_*_error_sdfrbpq_1_*} $start]} {
    error "the worst stage-5 path starts at $start, not at a copy of the error register"
  }
  return $path
}

# Worst stage-5 path from the guard's decision registers, or none in the
# base revision, whose spare flops beside the copies drive nothing.
proc stage5_guard_path {args} {
  set decisions [get_pins -quiet spare_*_error_sdfrbpq_1_*/CLK]
  if {![llength $decisions]} {
    return ""
  }
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -from $decisions -to [stage5_ends] {*}$args] 0]
}
