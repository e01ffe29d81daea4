# Repair on the routed database
# Some long nets end up far longer in detailed routing than their global
# routes, so slew, capacitance, setup and hold are repaired again on
# parasitics extracted from the routed wires. Only the nets that the repair
# touches lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/fastroute.tcl

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set setup_margin 0.15
set hold_margin 0.05

# Port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(XCVR_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X

proc extract_and_report {spef stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_$stage.rpt
  puts "eco: $stage, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

extract_and_report $spef before

# Pins of every net, to find the nets that the repair changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]]
    dict set pins [$net getName] $terms
  }
  return $pins
}

set before [net_pins]

remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/bank_leads.tcl
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires.
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Antenna repair as after the first detailed route
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_report $spef after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
