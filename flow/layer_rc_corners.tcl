# Wire RC of the flow's estimates, by corner
# The fitted layer capacitances and the platform's wire figures are nominal.
# Sign-off times the slow corner on 1.12 times the extracted capacitance and
# the fast corner on 0.88 times (flow/corner_spef.tcl), so the estimates
# from placement to global routing take the same scaling. Resistance stays
# as it is.

set layer_rc_dir [file dirname [file normalize [info script]]]
source $layer_rc_dir/layer_rc.tcl
source $layer_rc_dir/corner_spef.tcl

proc scaled_rc_lines {file pattern} {
  set handle [open $file]
  set lines [lmap line [split [read $handle] "\n"] {
    if {![regexp $pattern $line]} continue
    set line
  }]
  close $handle
  if {![llength $lines]} {
    error "layer_rc_corners: no lines matching '$pattern' in $file"
  }
  return $lines
}

# corners of this session; a session with one corner is timed at the slow one
set rc_corners [lmap corner [dict keys $::corner_cap_scale] {
  if {[sta::find_scene $corner] eq "NULL"} continue
  list -corner $corner [dict get $::corner_cap_scale $corner]
}]
if {![llength $rc_corners]} {
  set rc_corners [list [list [dict get $::corner_cap_scale slow]]]
}

foreach line [scaled_rc_lines $layer_rc_dir/layer_rc.tcl {^set_layer_rc -layer \S+ -resistance \S+ -capacitance \S+$}] {
  lassign $line command layer_flag layer resistance_flag resistance capacitance_flag capacitance
  foreach entry $rc_corners {
    set scale [lindex $entry end]
    set_layer_rc {*}[lrange $entry 0 end-1] -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
foreach line [scaled_rc_lines $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl {^set_wire_rc -(signal|clock) -resistance \S+ -capacitance \S+$}] {
  lassign $line command kind resistance_flag resistance capacitance_flag capacitance
  foreach entry $rc_corners {
    set scale [lindex $entry end]
    set_wire_rc {*}[lrange $entry 0 end-1] $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
