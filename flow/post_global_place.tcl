# After global placement
# The unit regions go and the blockages come back (flow/unit_regions.tcl),
# then the spare cells are placed (flow/spares.tcl).

unit_regions_end
source $::env(FLOW_DIR)/spares.tcl
