# =============================================================================
# pdn.tcl : lane power grid with M6 supply pins
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cells
# =============================================================================
# Rails on M1 and M2, M5 straps every 2.16 um, and M6 straps every 4.32 um
# that become the lane's supply pins. The top joins them from M7, and its
# vertical straps cross every M6 pair.
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# =============================================================================
# Macros
# =============================================================================
# The SRAM supply pins run east to west on M4, and the M5 straps that cross
# each macro take them.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
