# End of the final report
# The flow's final figures, on its extraction scaled to sign-off's slow and
# fast corners, for comparison with sign-off on the same database.
source $::env(FLOW_DIR)/corner_spef.tcl
read_corner_spefs $::env(RESULTS_DIR)/6_final.spef
puts "final_report: parasitics scaled to the slow and fast corners"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "final_report: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# The flow would draw its pictures next, which needs a display and stops the
# session without one. The Makefile draws the layout picture on its own.
exit
