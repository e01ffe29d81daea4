# Bank clock leads on the extracted wires
# Detailed routing moved the leads by up to 0.22 ns from their global-route
# values. The delay cells beside each bank keep their places and pins, so
# swapping one changes the chain's cell delay while the wires stay as they
# are, and the timer, still on the extracted parasitics, gives the new lead at
# once. The nets of swapped cells are routed again with the rest of the
# repair.

source [file join [file dirname [info script]] bank_chain.tcl]
set ::bank_lead_rounds 12

set banks [clocked_banks]
if {![dict size $banks]} {
  error "bank_leads: no clocked bank"
}

# With ::bank_leads_only set, only the banks named there are tuned; the lead
# check after the last repair round names those outside their window.
# ::bank_leads_swapped counts the banks whose cells changed.
set ::bank_leads_swapped 0
lassign $::bank_lead_slow low high
dict for {name entry} $banks {
  if {[info exists ::bank_leads_only] && $name ni $::bank_leads_only} {
    continue
  }
  lassign $entry inst pin pin_iterm registers
  set cells [lindex [cluster_of $pin_iterm] 1]
  if {![llength $cells]} {
    error "bank_leads: no delay cells beside $name"
  }
  set tried {}
  set best {}
  set start [lmap cell $cells {[$cell getMaster] getName}]
  for {set round 0} {$round <= $::bank_lead_rounds} {incr round} {
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    lassign [bank_lead $registers $pin] lead_slow lead_fast
    set miss [lead_miss $lead_slow $lead_fast]
    lappend tried $masters
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $masters $lead_slow $lead_fast]
    }
    if {$lead_slow >= $low && $lead_slow <= $high && $lead_fast >= $::bank_lead_fast} {
      break
    }
    set wanted [expr {[model_delay [lrange $masters 0 end-1]] + $lead_slow - $::bank_lead_aim}]
    set choice [next_filling [expr {[llength $cells] - 1}] $wanted $tried]
    if {![llength $choice]} {
      break
    }
    swap_cells $cells $choice
  }
  lassign $best miss masters lead_slow lead_fast
  swap_cells $cells $masters
  if {$masters ne $start} {
    incr ::bank_leads_swapped
  }
  puts [format "bank_leads: %s lead %.3f ns slow, %.3f ns fast, cells %s" $name $lead_slow $lead_fast $masters]
}
