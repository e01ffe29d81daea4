# Pin order of the final database, as the top level places against it

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# signal pins by edge
# Each pin is one shape on the die's edge, so the edge follows from the side
# of the outline that the shape touches.
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin table: $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list $y $name $bterm $box]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list $y $name $bterm $box]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list $x $name $bterm $box]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list $x $name $bterm $box]
  } else {
    error "pin table: $name touches no edge of the die"
  }
}

# West and east pins count from the south, north and south pins from the
# west, as in the pin order file.
set handle [open $::env(VIEW_PINS) w]
puts $handle "# xcvr pins of $::env(VIEW_DB), die [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]] um"
puts $handle "# edge order pin direction layer x_um y_um"
set count 0
dict for {edge pins} $edges {
  set order 0
  set last ""
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry along name bterm box
    if {$along eq $last} {
      error "pin table: $name shares its place on the $edge edge"
    }
    set last $along
    incr order
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $handle [format "%-5s %3d %-16s %-6s %-6s %9.3f %9.3f" $edge $order $name \
      [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    incr count
  }
}
close $handle
puts "pin table: $count signal pins in $::env(VIEW_PINS)"
