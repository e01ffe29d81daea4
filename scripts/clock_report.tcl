# Clock tree figures and the error loop's stage-5 reserve of a placed or routed database

set repo [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$repo/build/xcvr/final.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells $platform/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# targets
# The banks' windows are those of flow/clock_arrival.tcl, read below. Banks
# with a window of their own (the plan, SRAM timing): the upper edge at the
# slow corner is derived from the bank's own slack, which the lead takes from
# its input setup at the slow corner and from its read hold at the fast one,
# one for one. The derived edge stands only while the bank keeps at least
# these slacks at its measured lead.
set derived_input_setup_slow 3.0
set derived_read_hold_fast 1.0
# The guard revision spends the base's stage-5 reserve, and gives 0 here.
set stage5_reserve [expr {[info exists ::env(CLOCK_STAGE5_RESERVE)] ? $::env(CLOCK_STAGE5_RESERVE) : 1.5}]
set port_groups {fe_ clk fr_ clk apb_ pclk}

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[catch {
  source $repo/flow/clock_arrival.tcl
  set bank_lead_slow $::bank_window_slow
  set bank_lead_fast $::bank_window_fast
  set bank_lead_derived $::bank_window_own

  # corners, database and constraints
  define_corners slow fast
  foreach corner {slow fast} pattern {*_slow_1p08V_125C.lib *_fast_1p32V_m*C.lib} {
    foreach library [glob $cells/sg13g2_stdcell$pattern $banks/RM_IHPSG13_1P_64x64_c2_bm_bist$pattern] {
      read_liberty -corner $corner $library
    }
  }
  if {![file exists $database]} {
    fail "$database is missing"
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $repo/flow/xcvr.sdc
  set_propagated_clock [all_clocks]

  # parasitics: sign-off's corner SPEFs where given, else the flow's SPEF
  # beside a routed database, or one extracted here, scaled to the slow and
  # fast corners as sign-off scales them; estimated before detailed routing
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && [info exists ::env(CLOCK_SLOW_SPEF)] && [info exists ::env(CLOCK_FAST_SPEF)]} {
    foreach corner {slow fast} {
      set spef $::env(CLOCK_[string toupper $corner]_SPEF)
      if {![file exists $spef]} {
        fail "$spef is missing"
      }
      read_spef -corner $corner $spef
      puts "parasitics, $corner: $spef"
    }
  } elseif {$routed} {
    source $repo/flow/corner_spef.tcl
    set spef [file rootname $database].spef
    if {![file exists $spef]} {
      set spef [file join [file dirname $database] clock_report.spef]
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    }
    read_corner_spefs $spef
    puts "parasitics: $spef, scaled to the slow and fast corners"
  } elseif {[grt::have_routes]} {
    source $repo/flow/layer_rc_corners.tcl
    estimate_parasitics -global_routing
    puts "parasitics: estimated from global routing"
  } else {
    source $repo/flow/layer_rc_corners.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }

  # registers by clock, macros and clock gates left out
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [register_clock $pin]]} {
      foreach clock [get_property $pin clocks] {
        dict lappend registers [get_name $clock] $pin
      }
    }
  }

  # insertion delay and spread
  foreach clock [dict keys $registers] {
    set pins [dict get $registers $clock]
    foreach corner {slow fast} {
      set times [lmap pin $pins {pin_arrival $pin $corner}]
      set mean($clock,$corner) [mean $times]
      puts [format "tree %-5s %-4s %5d registers, insertion mean %.3f max %.3f ns, spread %.3f ns" \
        $clock $corner [llength $pins] $mean($clock,$corner) [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }

  # port registers against the mean
  foreach {prefix clock} $port_groups {
    if {![info exists mean($clock,slow)]} {
      fail "no registers on $clock"
    }
    set pins {}
    foreach port [get_ports -quiet $prefix*] {
      if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
          lappend pins {*}[register_clock $pin]
        }
      } else {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
          if {[sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
      }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
      fail "no port registers found for $prefix*"
    }
    foreach corner {slow fast} {
      set offsets [lmap pin $pins {expr {[pin_arrival $pin $corner] - $mean($clock,$corner)}}]
      set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      puts [format "ports %-5s %-4s %4d registers, mean %+.3f ns from the %s mean, worst %.3f ns" \
        $prefix $corner [llength $pins] [mean $offsets] $clock $worst]
    }
  }

  # bank leads
  set misses 0
  set count 0
  set derived_seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set pin ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $candidate]} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      fail "[get_full_name $cell] has no clock"
    }
    # The bank's own clock pin starts paths to its inputs, and in the mean it
    # would pull the lead about 7 ps short.
    set around {}
    foreach register [bank_registers $cell] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $register]] getMaster] isBlock]} {
        lappend around $register
      }
    }
    if {![llength $around]} {
      fail "no registers around [get_full_name $cell]"
    }
    foreach corner {slow fast} {
      set lead($corner) [expr {[mean_arrival $around $corner] - [pin_arrival $pin $corner]}]
    }

    # the bank's own slack, which the lead trades: setup and hold into its
    # inputs, and from its data outputs to the registers that take them
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set inputs [lsearch -all -inline -not -exact $inputs $pin]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set slacks {}
    foreach corner {slow fast} {
      foreach {side delay} {in_setup max in_hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -to $inputs -corner $corner] 0]
        set slack($side,$corner) [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        lappend slacks $slack($side,$corner)
      }
      foreach {side delay} {read_setup max read_hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -through $outputs -corner $corner] 0]
        set slack($side,$corner) [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        lappend slacks $slack($side,$corner)
      }
    }
    if {"none" in $slacks} {
      fail "no timed path into or out of [get_full_name $cell]"
    }

    # the plan's window, or the bank's own upper edge while its slack holds
    set name [get_full_name $cell]
    lassign $bank_lead_slow low high
    set own ""
    if {[dict exists $bank_lead_derived $name]} {
      lappend derived_seen $name
      set high [dict get $bank_lead_derived $name]
      set own ", own window to $high ns slow"
      if {$slack(in_setup,slow) < $derived_input_setup_slow || $slack(read_hold,fast) < $derived_read_hold_fast} {
        set own [format "%s, void: input setup %.3f ns slow (at least %.1f), read hold %.3f ns fast (at least %.1f)" \
          $own $slack(in_setup,slow) $derived_input_setup_slow $slack(read_hold,fast) $derived_read_hold_fast]
        set high [lindex $bank_lead_slow 1]
      }
    }
    set inside [expr {$lead(slow) >= $low && $lead(slow) <= $high && $lead(fast) >= $bank_lead_fast}]
    if {!$inside} {
      incr misses
    }
    incr count
    puts [format "bank %-44s lead %.3f ns slow, %.3f ns fast%s%s" $name $lead(slow) $lead(fast) $own \
      [expr {$inside ? "" : ", outside $low to $high ns slow or under $bank_lead_fast ns fast"}]]
    puts [format "bank %-44s slack slow: inputs setup %s hold %s, read setup %s hold %s; fast: inputs setup %s hold %s, read setup %s hold %s" \
      $name {*}$slacks]
  }
  if {!$count} {
    fail "no banks in $database"
  }
  foreach name [dict keys $bank_lead_derived] {
    if {$name ni $derived_seen} {
      fail "no bank $name for its own window"
    }
  }

  # error-loop stage 5 at the slow corner, which keeps 1.5 ns for the late change
  source $repo/scripts/stage5.tcl
  set stage5 [stage5_path -corner slow]
  set stage5_slack [get_property $stage5 slack]
  puts [format "stage 5 slow worst slack %.3f ns, from %s to %s" $stage5_slack \
    [get_full_name [get_property $stage5 startpoint]] [get_full_name [get_property $stage5 endpoint]]]
  set guard [stage5_guard_path -corner slow]
  if {$guard ne ""} {
    puts [format "stage 5 slow worst slack from the guard decision %.3f ns, from %s to %s" [get_property $guard slack] \
      [get_full_name [get_property $guard startpoint]] [get_full_name [get_property $guard endpoint]]]
  }

  set failures {}
  if {$misses} {
    lappend failures "$misses of $count bank leads outside the window"
  }
  if {$stage5_slack < $stage5_reserve} {
    lappend failures [format "stage 5 keeps %.3f ns, under %.2f ns" $stage5_slack $stage5_reserve]
  }
  if {[llength $failures]} {
    fail [join $failures "; "]
  }
} message]} {
  fail $message
}
puts "CLOCK REPORT PASS: $database"
