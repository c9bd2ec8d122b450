source flow/common.tcl
load_checkpoint 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, fed by M5 straps, which M6 straps join.
# The M6 straps are the block's supply pins, which the top reaches from M7.
set strap_pitch [setting PDN_STRAP_PITCH 5.4]
define_pdn_grid -name core -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$strap_pitch / 2 - 0.12}] \
    -pitch $strap_pitch -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$strap_pitch / 2 - 0.288}] \
    -pitch $strap_pitch -offset 1.0 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAM supply pins are M4 stripes across the whole macro. Denser M5
# straps over each macro pick them up and join the M6 straps above.
set sram_pitch [setting PDN_SRAM_PITCH 2.16]
define_pdn_grid -name sram -macro -cells {fakeram.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing [expr {$sram_pitch / 2 - 0.12}] \
    -pitch $sram_pitch -offset 0.5 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

save_checkpoint 3_pdn -def
check_power_grid -net VDD
check_power_grid -net VSS
