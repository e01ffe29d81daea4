# Power grid: Metal1 rails, Metal5 over the banks, TopMetal1 north-south

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Metal1 and Metal5 both run east-west, so the rails join the TopMetal1 straps
# directly, and Metal5 is left to signals outside the banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 26.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# banks
# The supply pins run north-south on Metal4: VSS! over the full height,
# VDD! over the lower 38.8 um and VDDARRAY! over the upper 18.9 um (in R0).
# Straps every 16 um, VDD 8 um from VSS, cross each pin at least twice; the
# pattern is mirrored for the MX banks.
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
define_pdn_grid -name bank_r0 -macro -cells $sram -orient R0 -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid bank_r0 -layer Metal5 -width 1.6 -pitch 16.0 -offset 13.7 -spacing 6.4
add_pdn_connect -grid bank_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid bank_r0 -layers {Metal5 TopMetal1}

define_pdn_grid -name bank_mx -macro -cells $sram -orient MX -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid bank_mx -layer Metal5 -width 1.6 -pitch 16.0 -offset 1.06 -spacing 6.4
add_pdn_connect -grid bank_mx -layers {Metal4 Metal5}
add_pdn_connect -grid bank_mx -layers {Metal5 TopMetal1}
