# Early bank clocks
# Bank address and data-in hold is 0.89 to 1.04 ns at the slow corner, so each
# bank's clock pin goes back on the tree through a short delay chain from an
# earlier tree net. The chain is sized so that the pin leads the mean arrival
# at the registers around the bank by 0.9 to 1.0 ns at the slow corner and by
# at least 0.45 ns at the fast one. A bank behind a clock gate gets a copy of
# that gate at the head of its chain, on the tree above the gate.

source [file join [file dirname [info script]] bank_chain.tcl]

set block [ord::get_db_block]
set ::bank_boxes [bank_boxes]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set banks {}
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst bank_clock_net] ne "NULL"} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  error "bank_clocks: no detached bank clock pin"
}

set missed {}
foreach bank $banks {
  set name [string map {.u_macro ""} [$bank getName]]
  set cell [get_cells [$bank getName]]
  set pin_name [[odb::dbStringProperty_find $bank bank_clock_pin] getValue]
  set pin_iterm [$bank findITerm $pin_name]
  set pin [get_pins "[get_full_name $cell]/$pin_name"]
  set source [$block findNet [[odb::dbStringProperty_find $bank bank_clock_net] getValue]]
  set registers [bank_registers $cell]
  if {![llength $registers]} {
    error "bank_clocks: no registers around [$bank getName]"
  }
  set cluster [cluster_place $bank $pin_iterm]

  # A gated net's own tree starts too late, so a copy of the gate goes on
  # the tree above it.
  set gate ""
  set root [tree_root $source]
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    set root [tree_root [[clock_iterm $gate] getNet]]
  }

  # taps: free nets of the tree above the registers, whose arrival leaves a
  # chain of the allowed length; those above most registers and nearest
  # first, since the lead then comes from the registers' own tree
  set mean_slow [mean_arrival $registers slow]
  lassign $::bank_chain_delay shortest longest
  set shares [ancestors $registers]
  set taps {}
  set near {}
  dict for {net net_driver} [tree_nets $root] {
    if {[llength [$net getITerms]] > 8 || ![dict exists $shares $net]} {
      continue
    }
    lassign [[$net_driver getInst] getLocation] x y
    set path [chain_path $x $y {*}$cluster]
    if {![llength $path]} {
      continue
    }
    set span [ord::dbu_to_microns [path_length $path]]
    set chain [expr {$mean_slow - $::bank_lead_aim - [pin_arrival [get_pins [$net_driver getName]] slow]}]
    set share [expr {round(10 * [dict get $shares $net]) / 10.0}]
    set repeaters [expr {int($span / $::bank_repeater_spacing)}]
    set fixed [expr {($repeaters * $::bank_repeater_delay + (1 + ($gate ne "" ? 1 : 0)) * [dict get $::bank_delays sg13g2_buf_2])}]
    if {$span <= $::bank_reach && $chain >= $fixed + $shortest && $chain <= $fixed + $longest} {
      lappend taps [list $share $span $net $chain]
    }
    lappend near [format "%s %.1f of the registers, %.0f um %.3f ns" [$net getName] $share $span $chain]
  }
  if {![llength $taps]} {
    puts [join $near \n]
    error "bank_clocks: no tree net above the registers of $name leaves a chain of $::bank_chain_delay ns"
  }
  set taps [lsort -real -decreasing -index 0 [lsort -real -index 1 $taps]]

  # Rounds: a first chain measures the tap, then chains of delay cells and
  # drivers near the corrected delay are tried until one lands in the band.
  set best {}
  set inside 0
  set rounds 0
  set minimum_chain 0.0
  lassign $::bank_lead_slow low high
  foreach tap $taps {
    lassign $tap share span net chain
    if {$chain < $minimum_chain} {
      continue
    }
    set repeaters [expr {int($span / $::bank_repeater_spacing)}]
    set wanted [expr {$chain - ($repeaters * $::bank_repeater_delay + (1 + ($gate ne "" ? 1 : 0)) * [dict get $::bank_delays sg13g2_buf_2])}]
    set trials [list [list {*}[lindex [slot_options $::bank_slots $wanted 1] 0] $::bank_driver]]
    set on_aim 0
    for {set index 0} {$index < [llength $trials] && $index < $::bank_trials} {incr index} {
      set cells [lindex $trials $index]
      incr rounds
      lassign [build_chain $name $net $gate $cells $bank $pin_iterm] made repeaters
      lassign [bank_lead $registers $pin] lead_slow lead_fast
      set inside [expr {$lead_slow >= $low && $lead_slow <= $high && $lead_fast >= $::bank_lead_fast}]
      set miss [lead_miss $lead_slow $lead_fast]
      if {$inside || ![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $net $cells $lead_slow $lead_fast $repeaters]
      }
      if {$inside} {
        break
      }
      remove_chain $made $net $pin_iterm
      if {$lead_slow >= $low && $lead_slow <= $high} {
        set on_aim 1
      }
      if {$index == 0} {
        set wanted [expr {$wanted + $lead_slow - $::bank_lead_aim}]
        foreach option [slot_options $::bank_slots $wanted $::bank_options] {
          foreach driver $::bank_drivers {
            lappend trials [list {*}$option $driver]
          }
        }
      }
    }
    if {$inside} {
      break
    }

    # on aim at the slow corner but short at the fast one: a longer chain
    # from an earlier tap
    if {$on_aim} {
      set minimum_chain [expr {$chain + 0.2}]
    }
  }
  lassign $best miss net cells lead_slow lead_fast repeaters
  if {!$inside} {
    build_chain $name $net $gate $cells $bank $pin_iterm
    lappend missed $name
  }
  puts [format "bank_clocks: %s from %s through %s%d repeaters and %d cells beside the bank, lead %.3f ns slow, %.3f ns fast, %d registers, %d rounds" \
    $name [$net getName] [expr {$gate ne "" ? "a gate copy, " : ""}] $repeaters [llength $cells] \
    $lead_slow $lead_fast [llength $registers] $rounds]
  odb::dbProperty_destroy [odb::dbStringProperty_find $bank bank_clock_net]
  odb::dbProperty_destroy [odb::dbStringProperty_find $bank bank_clock_pin]
}

if {[llength $missed]} {
  puts "bank_clocks: outside the window: $missed"
}
