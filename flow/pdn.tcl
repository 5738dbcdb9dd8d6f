# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps of 16 um at a 75.6 um pitch, fed only from the north and south edges. The 10 um
# straps of the first layout dropped 1.42% at 0.571 W, farthest from the taps at mid-height.
# The stock 2.2 um straps would drop about 4%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 16.0 -spacing 21.8 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -spacing 21.8 -pitch 75.6 -offset 13.6
# A stack from the rails carries little current, so it is held to four cuts across to
# leave the Metal2 and Metal4 tracks under the wide straps open.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the Metal4 supply stripes of every macro. Each pair of VDD straps
# covers both the periphery (VDD!) and the array (VDDARRAY!) whichever way the macro faces.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 6.0 -pitch 80.0 -offset 18.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
