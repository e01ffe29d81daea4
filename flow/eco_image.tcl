# Layout picture of the guard revision: cells and banks of the routed database,
# with only the nets that the ECO touched drawn, highlighted.
# IMAGE_DB: database; IMAGE_NETS: file with one net name a line (the ECO's
# touched_nets.txt); IMAGE_FILE: the PNG; IMAGE_WIDTH: pixels (1200).
read_db $::env(IMAGE_DB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
# base wires hidden, so that the highlighted nets stand out over the cells
gui::set_display_controls "Nets/*" visible false

set block [ord::get_db_block]
set handle [open $::env(IMAGE_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set found 0
foreach name $names {
  set name [string trim [lindex [split $name "\t "] 0]]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_image: net $name is not in $::env(IMAGE_DB)" }
  gui::highlight_net $name 0
  incr found
}
if {$found == 0} { error "eco_image: no net named in $::env(IMAGE_NETS)" }
puts "eco_image: $found nets highlighted"

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] $::env(IMAGE_FILE)
exit
