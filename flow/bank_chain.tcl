# Bank clock chains, shared by the tree stage and the global-routing stage

# The chain sits beside the bank pin, so that most of its delay is cell delay.
# Cell delay shrinks more from the slow to the fast corner than the tree's
# wires do, which keeps the fast lead above half the slow one.
# The aim and the band sit inside the targets, since detailed routing moves
# each lead by a few tens of picoseconds. The delay slots of each chain start
# near the middle of their range, so that they can be sized either way on the
# global routes.
set ::bank_lead_aim 0.96
set ::bank_lead_slow {0.94 0.98}
set ::bank_lead_fast 0.47
set ::bank_slots 3
set ::bank_chain_delay {0.4 1.4}
set ::bank_reach 2400.0

# Repeaters on the way to a far bank are strong and far apart. With buf_4
# every 300 um, the six repeaters to a bank at the top of a stack took the
# whole chain's delay, and its lead stayed near 0.78 ns whichever tap it had.
set ::bank_repeater sg13g2_buf_8
set ::bank_repeater_spacing 500.0
set ::bank_repeater_delay 0.13
set ::bank_trials 24
set ::bank_options 6

# chain cells and their delays at the slow corner, ns, first guesses
set ::bank_driver sg13g2_buf_4
set ::bank_drivers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_1}
set ::bank_delays {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2 0.14
}


source [file join [file dirname [info script]] clock_arrival.tcl]

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$iterm getName]]]} {
      return $iterm
    }
  }
  error "bank_clocks: no clock input on [$inst getName]"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::bank_is_buffer($master)]} {
    set ::bank_is_buffer($master) [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
  }
  return $::bank_is_buffer($master)
}

# Net at the top of a clock net's buffered tree
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return $net
}

# Nets of a tree through buffers, each with its driving pin
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set found $net $driver
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![info exists ::bank_chain_cell([$inst getName])]} {
        set output [output_iterm $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Share of the registers below each net of their tree, through buffers and
# clock gates
proc ancestors {registers} {
  set shares {}
  foreach pin $registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set seen {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set net [expr {[is_buffer $inst] ? [[input_iterm $inst] getNet] : [[clock_iterm $inst] getNet]}]
      dict set seen $net 1
    }
    foreach net [dict keys $seen] {
      dict incr shares $net
    }
  }
  return [dict map {net count} $shares {expr {double($count) / [llength $registers]}}]
}

# Each chain has the same number of delay slots beside its bank, filled from
# cells with the same pins, so that the global-routing stage can resize them
# without making or removing a net. A fast buffer fills a slot that needs no
# delay.
set ::bank_slot_delays [dict merge $::bank_delays {sg13g2_buf_8 0.13}]

proc model_delay {masters} {
  set total 0.0
  foreach master $masters {
    if {[dict exists $::bank_slot_delays $master]} {
      set total [expr {$total + [dict get $::bank_slot_delays $master]}]
    }
  }
  return $total
}

# Fillings of a number of slots for a delay at the slow corner, nearest first
proc slot_options {slots delay count} {
  set fillings {{}}
  for {set slot 0} {$slot < $slots} {incr slot} {
    set longer {}
    foreach filling $fillings {
      foreach master [dict keys $::bank_slot_delays] {
        set candidate [lsort [list {*}$filling $master]]
        if {$candidate ni $longer} {
          lappend longer $candidate
        }
      }
    }
    set fillings $longer
  }
  set ranked [lmap filling $fillings {list [expr {abs([model_delay $filling] - $delay)}] $filling}]
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Clocked banks by name, each with its macro, its clock pin in the timer and
# in the database, and the registers around it
proc clocked_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $pin]} {
        dict set banks [string map {.u_macro ""} [$inst getName]] \
          [list $inst $pin [sta::sta_to_db_pin $pin] [bank_registers $cell]]
      }
    }
  }
  return $banks
}

# Lead of a bank clock pin on its registers' mean arrival, slow and fast, ns
proc bank_lead {registers pin} {
  return [list [expr {[mean_arrival $registers slow] - [pin_arrival $pin slow]}] \
    [expr {[mean_arrival $registers fast] - [pin_arrival $pin fast]}]]
}

# Distance of a lead from the aim, with a shortfall at the fast corner
# counted four times, so that a bank whose fast lead is short takes a slow
# lead above the aim rather than one on it. Anything outside the plan's
# window counts far more: with the fast shortfall alone weighted, run W2 left
# two banks behind a clock gate at 1.013 and 1.018 ns slow to keep 0.47 ns
# fast, where 0.99 ns and 0.46 ns were on offer. The window is the plan's,
# from clock_arrival.tcl; the banks with an upper edge of their own are
# charged on the plan's edge here (design review K9).

proc lead_miss {lead_slow lead_fast} {
  lassign $::bank_window_slow low high
  set outside [expr {max(0.0, $low - $lead_slow) + max(0.0, $lead_slow - $high) \
    + max(0.0, $::bank_window_fast - $lead_fast)}]
  return [expr {abs($lead_slow - $::bank_lead_aim) + 4 * max(0.0, $::bank_lead_fast - $lead_fast) + 20 * $outside}]
}

# Nearest filling of a chain's delay slots, with a driver, not tried yet;
# empty once every candidate has been tried
proc next_filling {slots wanted tried} {
  foreach option [slot_options $slots $wanted $::bank_options] {
    foreach driver $::bank_drivers {
      set masters [list {*}$option $driver]
      if {$masters ni $tried} {
        return $masters
      }
    }
  }
  return {}
}

proc swap_cells {cells masters} {
  foreach cell $cells master $masters {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Whether an upright or level segment keeps clear of every bank
proc segment_clear {x0 y0 x1 y1} {
  set margin [ord::microns_to_dbu 2.0]
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $::bank_boxes {
    lassign $box bank_left bank_bottom bank_right bank_top
    if {$right > $bank_left - $margin && $left < $bank_right + $margin
        && $top > $bank_bottom - $margin && $bottom < $bank_top + $margin} {
      return 0
    }
  }
  return 1
}

# Route of a chain as corner points, one bend, kept off the banks: upright
# first, or level first; empty if both cross a bank. Banks block the lower
# layers, so a chain drawn across one would be routed far around it.
proc chain_path {x0 y0 x1 y1} {
  if {[segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1]} {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  if {[segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]} {
    return [list $x0 $y0 $x1 $y0 $x1 $y1]
  }
  return {}
}

proc path_length {points} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Point at a distance along a path
proc path_point {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set fraction [expr {double($distance) / $step}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

# Place of the chain's cells beside the bank pin, on its channel side
proc cluster_place {bank pin_iterm} {
  set pin_box [$pin_iterm getBBox]
  set bank_box [$bank getBBox]
  if {[$pin_box yMin] < ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    return [list [$pin_box xMin] [expr {[$bank_box yMin] - [ord::microns_to_dbu 16.0]}]]
  }
  return [list [$pin_box xMin] [expr {[$bank_box yMax] + [ord::microns_to_dbu 12.0]}]]
}

# Chain from a tree net to the bank pin: repeaters on the way, then beside
# the pin on its channel side an optional gate copy, delay cells, and a
# buffer to drive the pin.
proc build_chain {name tap gate cells bank pin_iterm} {
  set block [ord::get_db_block]
  lassign [cluster_place $bank $pin_iterm] x y
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  set path [chain_path $tap_x $tap_y $x $y]
  if {![llength $path]} {
    error "bank_clocks: no route clear of the banks from [$tap getName] to $name"
  }
  set length [path_length $path]
  set repeaters [expr {int([ord::dbu_to_microns $length] / $::bank_repeater_spacing)}]

  set made {}
  for {set index 1} {$index <= $repeaters} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::bank_repeater] "${name}_clock_repeater_$index"]
    set place [path_point $path [expr {$length * $index / ($repeaters + 1)}]]
    lappend made [list $cell [input_iterm $cell] $place]
  }
  if {$gate ne ""} {
    set cell [odb::dbInst_create $block [$gate getMaster] "${name}_clock_gate"]
    set gate_clock [clock_iterm $gate]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $gate_clock} {
        [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    lappend made [list $cell [$cell findITerm [[$gate_clock getMTerm] getName]] {}]
  }

  set net $tap
  foreach entry $made {
    lassign $entry cell input place
    if {![llength $place]} {
      set place [list $x $y]
    }
    set net [connect_stage $cell $input $place $net]
  }
  set made [lmap entry $made {lindex $entry 0}]
  lappend made {*}[build_cluster $name $net $cells $bank $pin_iterm]
  foreach cell $made {
    est::estimate_parasitic_net [sta::find_net [[[output_iterm $cell] getNet] getName]]
  }
  est::estimate_parasitic_net [sta::find_net [$tap getName]]
  return [list $made $repeaters]
}

# One chain cell: placed, its input on a net, its output on a new clock net
proc connect_stage {cell input place net} {
  $cell setLocation {*}$place
  $cell setPlacementStatus PLACED
  $input connect $net
  set output [odb::dbNet_create [ord::get_db_block] "[$cell getName]_output"]
  $output setSigType CLOCK
  [output_iterm $cell] connect $output
  set ::bank_chain_cell([$cell getName]) 1
  return $output
}

# Delay cells and the pin's driver beside the pin, from a head net
proc build_cluster {name head cells bank pin_iterm} {
  lassign [cluster_place $bank $pin_iterm] x y
  set made {}
  set net $head
  foreach master $cells {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "${name}_clock_delay_[llength $made]"]
    set net [connect_stage $cell [input_iterm $cell] [list $x $y] $net]
    set x [expr {$x + [ord::microns_to_dbu 4.0]}]
    lappend made $cell
  }
  $pin_iterm connect $net
  return $made
}

proc remove_cells {cells} {
  foreach cell $cells {
    set net [[output_iterm $cell] getNet]
    unset -nocomplain ::bank_chain_cell([$cell getName])
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# The head net and the delay cells of a bank's chain, walking back from its pin
proc cluster_of {pin_iterm} {
  set cells {}
  set net [$pin_iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match *_clock_delay_* [[$driver getInst] getName]]} {
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return [list $net $cells]
}

proc bank_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc remove_chain {made tap pin_iterm} {
  $pin_iterm disconnect
  remove_cells $made
  est::estimate_parasitic_net [sta::find_net [$tap getName]]
}

