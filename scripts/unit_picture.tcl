# Boxes of the die, core, banks, regions and placed cells, each cell with its unit
# PLACED_DB names the database, UNITS_FILE the text file written.

# The flat netlist keeps the hierarchy in instance names, with escaped brackets.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_receive\.gen_lane\[(\d+)\]\.} $name -> index]} {
    return lane$index
  }
  if {[regexp {^u_receive\.gen_pair\[(\d+)\]\.} $name -> index]} {
    return pair$index
  }
  if {[regexp {^u_receive\.u_dfe(\d+)\.} $name -> index]} {
    return dfe$index
  }
  foreach {prefix unit} {
    u_transmit.u_precoder. precoder
    u_receive.u_ffe. ffe
    u_receive.u_hub. hub
    u_receive.u_timing. timing
    u_decoder. decoder
  } {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  if {[regexp {^(u_[^.]+)} $name -> first]} {
    return $first
  }
  return unnamed
}

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set out [open $::env(UNITS_FILE) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getName] [$block getDieArea]]
puts $out [box_line core [$block getName] [$block getCoreArea]]

# regions
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region [$region getName] $box]
  }
}

# banks and cells
set banks 0
set cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    puts $out [box_line bank [$inst getName] [$inst getBBox]]
    incr banks
  } elseif {[[$inst getMaster] isCore]} {
    puts $out [box_line cell [unit_of [$inst getName]] [$inst getBBox]]
    incr cells
  }
}
close $out

puts "unit picture: $banks banks, $cells cells in $::env(UNITS_FILE)"
if {$cells == 0} {
  puts "ERROR: no placed standard cell in $::env(PLACED_DB)"
  exit 1
}
