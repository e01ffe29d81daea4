# A repair on the extracted wires and antenna repair, after detailed routing
# Both run in the routing session, whose router routes only the nets that
# an edit touched. A router started on the saved database reroutes every net
# and cannot read back its own off-grid jogs at the bank and port pins.

# Repair diodes need free sites, so the fill makes way for them and comes
# back before each further detailed route.
proc antenna_rounds {} {
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement
    detailed_route {*}$::all_args
    incr rounds
  }
}

# Antenna repair waits until after the timing repair, because its rerouting
# breaks the ratio on other nets again and each round costs most of a
# detailed route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Some long nets route far longer than their global routes, so slew,
# capacitance, setup and hold are repaired again on extracted parasitics,
# scaled to sign-off's slow corner for setup and slew and to its fast corner
# for hold. The bank clock leads are set again first, by swapping the delay
# cells beside each bank.
# Extraction runs in a session of its own on a saved copy, because
# extract_parasitics drops the router's min-area patches from every wire.
source $::env(FLOW_DIR)/corner_spef.tcl
set spef $::env(RESULTS_DIR)/5_2_route.spef

proc extract_and_report {spef stage} {
  set copy $::env(RESULTS_DIR)/5_2_route_extract.odb
  write_db $copy
  set ::env(EXTRACT_DB) $copy
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/extract.tcl \
    > $::env(RESULTS_DIR)/5_2_route_extract.log 2>@1
  file delete $copy
  read_corner_spefs $spef
  puts "post_detail_route: parasitics extracted $stage the repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "post_detail_route: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations $stage the repair"
}

set ::clock_tree_built 1
read_sdc $::env(XCVR_SDC)
set_propagated_clock [all_clocks]
extract_and_report $spef "before round 1 of"

# The resizer can stop on a net whose global route reaches fewer pins than
# the net has ([ERROR RSZ-0074] "Failed to build tree from global routes for
# pin ... found route to 7 pins, expected 8", W7, on a fanout buffer's net in
# lane 5). The error's own text names the net, so the command's output is
# kept; such a net is left as routed and the command runs again. The nets
# are free again afterwards, and each one is named in the log.
proc guarded {args} {
  set held {}
  for {set try 0} {1} {incr try} {
    set output ""
    if {![catch {tee -variable output [join $args]} message]} {
      break
    }
    if {$try == 20 || $message ne "RSZ-0074" \
          || ![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      error $message
    }
    puts "post_detail_route: [lindex $args 0] stopped on net $name (RSZ-0074); the net stays as routed"
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Global routing takes the edits in two rounds, and setup repair keeps every
# buffer: removing one that repair_design had just made stopped the global
# router (GRT-0013, a net missing from its structures).
# Setup repair swaps no pins here. On extracted nets a swap is timed with the
# old pin's parasitics: in run W3 two rounds each swapped the inputs of one
# gate on lane 0's accumulator path and read +0.08 and +0.10 ns, and the new
# extraction gave -0.07 ns both times, so the rounds never sized the weak
# drivers on that path.
# Slew and capacitance are repaired 20% inside the limits. At 10%, W4 ended
# its third round with a bank input at 0.61 ns against 0.60 ns and a buf_1
# at 0.30 pF against 0.30 pF, both driven by buf_1 over 700 um or more. The
# second net carries a diode that the round's antenna repair had added after
# repair_design.
proc repair_round {} {
  remove_fillers
  global_route -start_incremental
  source $::env(FLOW_DIR)/bank_leads.tcl
  guarded repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  guarded repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
  guarded repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$::all_args
  antenna_rounds
  global_connect
}

# A round's rerouting moves the wires of the nets it touched, and in run C1
# one round left a path at -0.17 ns that the repair had read at +0.06 ns. So
# rounds follow on the new extraction while setup, hold, slew or capacitance
# still miss, three at most.
for {set round 1} {$round <= 3} {incr round} {
  repair_round
  extract_and_report $spef "after round $round of"
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 && $misses == 0} {
    break
  }
}

# Bank clock leads after the last round
# The rounds set the leads before their repair and rerouting, and those moved
# them again: in run W5 lane 1's bank went from 0.954 ns slow to 1.003 ns on
# the last extraction, which sign-off's parasitics confirmed (design review
# K10). So the leads are measured once more on the last extraction, with the
# clock report's measure and windows, and a bank outside its window has its
# delay cells swapped and their nets routed again, twice at most; a round of
# repair follows where that leaves a miss.
source $::env(FLOW_DIR)/bank_chain.tcl

proc leads_outside {} {
  set outside {}
  lassign $::bank_window_slow low
  dict for {name entry} [clocked_banks] {
    lassign $entry inst pin pin_iterm registers
    lassign [bank_lead $registers $pin] lead_slow lead_fast
    set high [bank_window_high [$inst getName]]
    set inside [expr {$lead_slow >= $low && $lead_slow <= $high && $lead_fast >= $::bank_window_fast}]
    puts [format "post_detail_route: bank %s lead %.3f ns slow, %.3f ns fast, window %.2f to %.2f ns slow%s" \
      $name $lead_slow $lead_fast $low $high [expr {$inside ? "" : ", outside"}]]
    if {!$inside} {
      lappend outside $name
    }
  }
  return $outside
}

proc lead_round {names} {
  remove_fillers
  global_route -start_incremental
  set ::bank_leads_only $names
  source $::env(FLOW_DIR)/bank_leads.tcl
  unset ::bank_leads_only
  detailed_placement
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$::all_args
  antenna_rounds
  global_connect
  return $::bank_leads_swapped
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set outside [leads_outside]
  if {![llength $outside]} {
    break
  }
  puts "post_detail_route: lead round $pass for [llength $outside] banks"
  if {![lead_round $outside]} {
    puts "post_detail_route: no delay cells changed in lead round $pass"
    break
  }
  extract_and_report $spef "after lead round $pass of"
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0 || $misses} {
    repair_round
    extract_and_report $spef "after the repair round of lead round $pass of"
  }
}
if {$pass > 2} {
  set outside [leads_outside]
}
puts "post_detail_route: [llength $outside] bank leads outside their window after the last round"
