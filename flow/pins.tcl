# Pins from the pin order file
# West and east pins spread over the middle of their edges. North and south
# pins sit over the spine, so the APB logic and the clock root are central.

# order file
set edges {west {} east {} north {} south {}}
set handle [open $::env(PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge port
  if {![dict exists $edges $edge] || [llength $line] != 2} {
    error "pin order: cannot read '$line'"
  }
  dict lappend edges $edge $port
}
close $handle

# ports in order, bus bits from 0
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set pins {}
dict for {edge listed} $edges {
  set names {}
  foreach port $listed {
    if {![dict exists $ports $port]} {
      error "pin order: $port is no port, or is listed twice"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $port]] {
      lappend names [lindex $bit 1]
    }
    dict unset ports $port
  }
  dict set pins $edge $names
}
if {[dict size $ports]} {
  error "pin order: no edge for [dict keys $ports]"
}

# spans along each edge, and the layer that leaves the edge straight
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set sides [dict create \
  west [list Metal3 0.42 [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]] \
  east [list Metal3 0.42 [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]] \
  north [list Metal2 0.48 $spine_x0 $spine_x1] \
  south [list Metal2 0.48 $spine_x0 $spine_x1]]

# pins at even pitch, on tracks
dict for {edge names} $pins {
  lassign [dict get $sides $edge] layer track low high
  set pitch [expr {($high - $low) / [llength $names]}]
  set along [expr {$low + $pitch / 2}]
  foreach name $names {
    set position [expr {round($along / $track) * $track}]
    switch $edge {
      west {
        set location [list 0 $position]
      }
      east {
        set location [list $die_width $position]
      }
      north {
        set location [list $position $die_height]
      }
      south {
        set location [list $position 0]
      }
    }
    set size [expr {$layer eq "Metal3" ? {1.0 0.3} : {0.3 1.0}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}
