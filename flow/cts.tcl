# Bank clock pins off the tree
# The tree builder would balance the banks with the registers, but they must
# be clocked ahead of them. The tree is therefore built for the registers
# alone, and flow/bank_clocks.tcl hangs each bank back on it. Until then each
# bank keeps the name of its clock net as a property.

set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    odb::dbStringProperty_create $inst bank_clock_net [$net getName]
    odb::dbStringProperty_create $inst bank_clock_pin [[$iterm getMTerm] getName]
    $iterm disconnect
    incr detached
  }
}
if {$detached == 0} {
  error "cts: no macro clock pin found"
}
puts "cts: $detached macro clock pins detached"
