# Bank clock leads on the extracted wires
# Detailed routing moved the leads by up to 0.22 ns from their global-route
# values. The delay cells beside each bank keep their places and pins, so
# swapping one changes the chain's cell delay while the wires stay as they
# are, and the timer, still on the extracted parasitics, gives the new lead at
# once. The nets of swapped cells are routed again with the rest of the
# repair.

source [file join [file dirname [info script]] bank_chain.tcl]
set ::bank_lead_rounds 12

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      dict set banks [string map {.u_macro ""} [$inst getName]] [list $pin [sta::sta_to_db_pin $pin] [bank_registers $cell]]
    }
  }
}
if {![dict size $banks]} {
  error "bank_leads: no clocked bank"
}

lassign $::bank_lead_slow low high
dict for {name entry} $banks {
  lassign $entry pin pin_iterm registers
  set cells [lindex [cluster_of $pin_iterm] 1]
  if {![llength $cells]} {
    error "bank_leads: no delay cells beside $name"
  }
  set tried {}
  set best {}
  for {set round 0} {$round <= $::bank_lead_rounds} {incr round} {
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set lead_slow [expr {[mean_arrival $registers slow] - [pin_arrival $pin slow]}]
    set lead_fast [expr {[mean_arrival $registers fast] - [pin_arrival $pin fast]}]
    set miss [expr {abs($lead_slow - $::bank_lead_aim) + 2 * max(0.0, $::bank_lead_fast - $lead_fast)}]
    lappend tried $masters
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $masters $lead_slow $lead_fast]
    }
    if {$lead_slow >= $low && $lead_slow <= $high && $lead_fast >= $::bank_lead_fast} {
      break
    }
    set wanted [expr {[model_delay [lrange $masters 0 end-1]] + $lead_slow - $::bank_lead_aim}]
    set choice {}
    foreach option [slot_options [expr {[llength $cells] - 1}] $wanted $::bank_options] {
      foreach driver $::bank_drivers {
        if {[list {*}$option $driver] ni $tried} {
          set choice [list {*}$option $driver]
          break
        }
      }
      if {[llength $choice]} {
        break
      }
    }
    if {![llength $choice]} {
      break
    }
    swap_cells $cells $choice
  }
  lassign $best miss masters lead_slow lead_fast
  swap_cells $cells $masters
  puts [format "bank_leads: %s lead %.3f ns slow, %.3f ns fast, cells %s" $name $lead_slow $lead_fast $masters]
}
