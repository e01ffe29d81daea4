# Hold repair and fill before detailed routing

# Hold at the banks' inputs again, since the bank clocks were retuned on the
# global routes. Repair after those edits fails in the global-routing session
# (EST-0104, inconsistent parasitics state), so it runs here, in a session
# that starts from the saved global routes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_worst_slack -min

# Antenna diodes again with a 30% margin on the ratio, since detailed routing
# lengthens some of the global routes and each repair after it costs a route.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# Plain fill cells only: the kit's decap cells break M1.b beside some cells,
# and fill placed ahead of the router leaves it a clean Metal1.
filler_placement $::env(FILL_CELLS)
check_placement
