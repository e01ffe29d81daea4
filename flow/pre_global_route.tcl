# Antenna diodes at the banks
# The banks' abstract carries no antenna values, so neither the router nor
# repair_antennas sees a gate behind a bank input. Each bank input driven by
# logic, and each gate driven by a bank output, gets a diode beside it.
# Inputs tied by a constant cell are left out, since the tie cell's own
# diffusion discharges them.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "[$net getName]_bank_diode_[incr ::bank_diodes]"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# y just beyond the keep-out of the bank edge that holds a pin
proc beyond_pin_edge {bank pin_box} {
  set bank_box [$bank getBBox]
  set middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
  if {[$pin_box yMin] < $middle} {
    return [expr {[$bank_box yMin] - [ord::microns_to_dbu 12.0]}]
  }
  return [expr {[$bank_box yMax] + [ord::microns_to_dbu 12.0]}]
}

proc is_constant {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Buffers at far bank outputs
# A bank output may drive 64 fF. In run W2 three data outputs whose loads lay
# 285 to 302 um away carried 68 to 72 fF at sign-off's slow corner, which the
# repairs after routing did not mend, so an output whose farthest load lies
# over 150 um from its pin drives a buffer just beyond the pin keep-out.
proc output_buffer {net pin_x y index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "bank_output_buffer_$index"]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block "bank_output_net_$index"]
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
      $sink disconnect
      $sink connect $far_net
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $far_net
    }
  }
}

set output_reach [ord::microns_to_dbu 150.0]
set output_buffers 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set far 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        set far [expr {max($far, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
      }
    }
    if {$far > $output_reach} {
      set y [beyond_pin_edge $bank $box]
      output_buffer $net [$box xMin] $y [incr output_buffers]
    }
  }
}
puts "pre_global_route: $output_buffers bank outputs buffered beside their pins"

set ::bank_diodes 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [is_constant [$driver getInst]]} {
        continue
      }
      set box [$iterm getBBox]
      set y [beyond_pin_edge $bank $box]
      add_diode $net [$box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$sink getInst] getLocation]
        }
      }
    }
  }
}
puts "pre_global_route: $::bank_diodes antenna diodes at the banks"

global_connect
detailed_placement
check_placement -verbose
