# Deliberate test bug: 300 cells of the guard revision's final database moved by one site
# Run from the project's root on a copy, as openroad -exit tests/eco_moved_cells.tcl
read_db build/xcvr_guard/final.odb
set site [ord::microns_to_dbu 0.48]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$moved < 300 && [[$inst getMaster] isCore] && ![[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    incr moved
  }
}
write_db build/xcvr_guard/final.odb
puts "eco_moved_cells: $moved cells moved"
