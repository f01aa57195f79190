source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/2_scan.odb

# SUPPLY NETS
add_global_connection -net $pdn_power_net -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_power_net -pin_pattern {^VDD!$}
add_global_connection -net $pdn_power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

# BUDGET
# The block is one flat level and owns the whole 3 % static drop, 36 mV a
# rail at 1.2 V. Taking 80 mW (67 mA) over no less than 2.3 mm2 of rows,
# and three times that density in the lanes, gives 8.7e-8 A/um2 at worst:
#   Metal1 rail, 0.31 ohm/um carrying 3.78 um of row, straps 91.2 um apart:
#     3.3e-7 A/um * 0.31 * 91.2^2 / 8 = 0.1 mV
#   via stack to TopMetal1, about 24 ohm at 30 uA a crossing: 0.7 mV
#   TopMetal1 strap, 4 um wide (5.3e-3 ohm/um), fed only at both ends of
#   a 1,480 um core: 7.9e-6 A/um * 5.3e-3 * 1480^2 / 8 = 11.4 mV
#   Metal5 over a macro, 4 mA shared by ten 2 um straps a net: 0.05 mV
# About 12 mV in all, so the drop does not set the pitch. It is set instead
# by four TopMetal1 crossings of each net over every 416.64 um macro, and
# by the via stacks that each strap drops through Metal2 to Metal5.

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width \
  -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supplies are upright Metal4 stripes over the whole macro. Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells [list $fp_capture_master $fp_profile_master]
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_m5_width \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $pdn_power_net -floorplanning
check_power_grid -net $pdn_ground_net -floorplanning

# SAVE
write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
