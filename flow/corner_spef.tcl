# Slow and fast parasitics from a nominal extraction, as sign-off builds them
# Sign-off extracts once with the kit's rules and scales every capacitance by
# 1.12 at the slow corner and 0.88 at the fast corner, through the SPEF's
# C_UNIT, with resistance as extracted. The flow reads the same scaling, so
# that its repair and sign-off time the same wires.

set ::corner_cap_scale {slow 1.12 fast 0.88}

proc corner_spef {spef corner} {
  set scaled [file rootname $spef]_$corner.spef
  set scale [dict get $::corner_cap_scale $corner]
  set input [open $spef]
  set output [open $scaled w]
  set header 1
  set found 0
  while {[gets $input line] >= 0} {
    if {$header && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set found 1
      set header 0
    } elseif {$header && [string match {\*NAME_MAP*} $line]} {
      set header 0
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    error "corner_spef: no '*C_UNIT 1 PF' line in the header of $spef"
  }
  return $scaled
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
