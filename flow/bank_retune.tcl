# Bank clock leads on global routes
# Long tree and chain wires route differently from their placement estimate,
# which moved leads by up to 0.3 ns, and a new global route moves them by
# 0.1 ns again. The delay cells beside each bank are therefore sized again on
# the global routes that detailed routing will follow, and only their own
# short nets are routed again. Hold at the banks' inputs is repaired again
# after this, in the detailed-routing stage.

source [file join [file dirname [info script]] bank_chain.tcl]
set ::bank_retune_rounds 6

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# banks, clock pins and registers
set banks [clocked_banks]
if {![dict size $banks]} {
  error "bank_retune: no clocked bank"
}

# hold slack at each bank's inputs, ns
proc input_hold_slack {inst corner} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pins -scenes $corner -sort_by_slack] 0]
  if {$path_end eq ""} {
    return 1.0
  }
  return [expr {[$path_end slack] * 1e9}]
}

# Rounds: measure every lead, resize the delay cells of the banks outside the
# band together, and route the changed nets again.
set tried {}
set best {}
lassign $::bank_lead_slow low high
for {set round 0} {$round <= $::bank_retune_rounds} {incr round} {
  set pending {}
  dict for {name entry} $banks {
    lassign $entry inst pin pin_iterm registers
    lassign [cluster_of $pin_iterm] head cells
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    lassign [bank_lead $registers $pin] lead_slow lead_fast
    set miss [lead_miss $lead_slow $lead_fast]
    dict lappend tried $name $masters
    if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $miss $masters $lead_slow $lead_fast]
    }
    if {$lead_slow < $low || $lead_slow > $high || $lead_fast < $::bank_lead_fast} {
      lappend pending $name [list $head $cells $masters $lead_slow]
    }
  }
  puts "bank_retune: round $round, [expr {[llength $pending] / 2}] leads outside the band"
  if {![llength $pending] || $round == $::bank_retune_rounds} {
    break
  }

  global_route -start_incremental
  foreach {name state} $pending {
    lassign $state head cells masters lead_slow
    lassign [dict get $banks $name] inst pin pin_iterm registers
    set wanted [expr {[model_delay [lrange $masters 0 end-1]] + $lead_slow - $::bank_lead_aim}]
    set choice [next_filling [expr {[llength $cells] - 1}] $wanted [dict get $tried $name]]
    if {[llength $choice]} {
      swap_cells $cells $choice
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# banks still outside the band go back to their best cells
set restored 0
foreach {name state} $pending {
  lassign $state head cells masters
  set kept [lindex [dict get $best $name] 1]
  if {$kept ne $masters} {
    if {!$restored} {
      global_route -start_incremental
    }
    swap_cells $cells $kept
    incr restored
  }
}
if {$restored} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

dict for {name entry} $banks {
  lassign $entry inst pin pin_iterm registers
  puts [format "bank_retune: %s lead %.3f ns slow, %.3f ns fast, input hold slack %.3f ns slow, %.3f ns fast, cells %s" $name \
    {*}[bank_lead $registers $pin] \
    [input_hold_slack $inst slow] [input_hold_slack $inst fast] \
    [lmap cell [lindex [cluster_of $pin_iterm] 1] {[$cell getMaster] getName}]]
}
