# Antenna repair after detailed routing
# Repair diodes need free sites, so the fill makes way for them and comes
# back before each further detailed route.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$::all_args
  incr rounds
}
