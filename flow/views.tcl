# Liberty timing view of the final database at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)

# libraries of this corner alone
# The banks have no view at -40 C, so the fast view uses their -55 C one,
# as the flow and sign-off do.
set bank_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $bank_corners $corner]} {
  error "views: no libraries for corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $banks/RM_IHPSG13_1P_64x64_c2_bm_bist_[dict get $bank_corners $corner].lib

# database and parasitics
read_db $::env(VIEW_DB)
puts "views: parasitics from $::env(VIEW_SPEF)"
read_spef $::env(VIEW_SPEF)

# constraints
# The functional mode's SDC is read with the driving cell kept off the
# clock ports, because write_timing_model adds that cell's delay to every
# arc from the clock and the top then sees clock-to-output too late.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set kept [lmap port [lindex $args end] {
    if {$port ni $data_ports} continue
    set port
  }]
  if {[llength $kept]} {
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(REPO_DIR)/flow/xcvr.sdc
rename set_driving_cell {}
rename set_driving_cell_on_all set_driving_cell
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)

# view
write_timing_model -library_name xcvr_$corner -cell_name xcvr $::env(VIEW_LIB)
