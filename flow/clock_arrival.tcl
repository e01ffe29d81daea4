# Clock arrivals by corner, shared by the bank clock script and the clock report

# Arrival of a rising clock at a pin, midway between early and late, in ns
proc pin_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} {
        continue
      }
      if {$side eq "min"} {
        lappend early [$path arrival]
      } else {
        lappend late [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    error "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2e-9}]
}

proc mean_arrival {pins corner} {
  if {![llength $pins]} {
    error "mean arrival of no pins"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pin of the register behind a data pin, or nothing for a clock-tree
# cell or a macro
proc register_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return {}
  }
  set clocks {}
  foreach other [get_pins -of_objects $cell] {
    if {[sta::is_clock $other]} {
      if {[get_property $other direction] ne "input"} {
        return {}
      }
      lappend clocks $other
    }
  }
  return $clocks
}

# Registers that drive the bank's inputs or take its outputs
# A bank's own clock pin, and any other macro's, starts paths to the bank's
# inputs but is no register around it: in the mean it pulled every lead about
# 7 ps short (design review K8). The clock report and the tree script's tuning
# both take their registers from here.
proc bank_registers {cell} {
  set registers {}
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::is_clock $pin]
        && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    lappend registers {*}[register_clock $pin]
  }
  return [lsort -unique $registers]
}

# The plan's window for each bank's clock lead (the plan, SRAM timing), read
# by the clock report and by the flow's lead check after the last repair
# round: a slow lead inside 0.90 to 1.00 ns and a fast lead of at least
# 0.45 ns. Four banks have an upper slow edge of their own, derived from the
# bank's own slack, which stands only while the bank keeps the slacks that the
# clock report checks (design review K7).
set ::bank_window_slow {0.90 1.00}
set ::bank_window_fast 0.45
set ::bank_window_own {
  u_decoder.u_viterbi.u_bank.u_macro      1.05
  u_receive.u_dfe1.u_bank.u_macro         1.05
  u_transmit.u_precoder.u_bank0.u_macro   1.05
  u_transmit.u_precoder.u_bank1.u_macro   1.05
}

# Upper edge of a bank's slow window, by the macro's full name
proc bank_window_high {name} {
  if {[dict exists $::bank_window_own $name]} {
    return [dict get $::bank_window_own $name]
  }
  return [lindex $::bank_window_slow 1]
}
