# Placed database against its constraints, macros and supplies
# PLACED_DB names the database; MODE_SDC the constraint files, one mode each.

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set failures 0
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the database"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected"
}
puts "supply pins: $unconnected unconnected"

# constraints of one mode
# OpenSTA reports a name that matches nothing as a warning while it reads
# the file, and an unconstrained endpoint under check_setup. The wrapper
# fails on either, so both are printed between markers here.
set ::env(SIGNOFF_MODE) $::env(MODE)
puts "constraints of mode $::env(MODE) from $::env(SDC):"
puts "BEGIN SDC"
read_sdc $::env(SDC)
puts "END SDC"
puts "BEGIN UNCONSTRAINED"
check_setup -verbose -unconstrained_endpoints
puts "END UNCONSTRAINED"

puts "check_placed: $failures failures"
if {$failures} {
  exit 1
}
