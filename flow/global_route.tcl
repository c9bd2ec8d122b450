source flow/common.tcl
set clock_tree_built 1
load_checkpoint 8_cts {ss ff}
apply_dont_use
set_layer_range

# ROUTE
# Each layer keeps a share of its tracks for what the detailed router needs
# around pins and vias.
set adjustment [setting ROUTING_ADJUSTMENT]
if {$adjustment ne ""} {
    set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] $adjustment
}
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
if {![file exists $reports/9_congestion.rpt]} {
    set handle [open $reports/9_congestion.rpt w]
    puts $handle "no gcell edge over its capacity after global routing"
    close $handle
}
estimate_parasitics -global_routing
report_timing_summary 9_global_route_unrepaired

# REPAIR
global_route -start_incremental
keep_scan_enable 1
repair_nets
shift_input_hold
repair_setup_then_hold
restore_input_hold
keep_scan_enable 0
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# Only nets that the router's own bridges cannot cure are counted here. The
# kit may state no antenna rules at all, and then nothing is found.
set antennas [check_antennas -report_file $reports/9_antennas.rpt]
if {$antennas > 0} {
    repair_antennas [setting ANTENNA_DIODE_CELL] -ratio_margin [setting ANTENNA_MARGIN 10]
    check_placement -verbose
    check_antennas -report_file $reports/9_antennas_repaired.rpt
}

# REPORTS
report_timing_summary 9_global_route
report_clock_tree 9_global_route
report_design_size 9_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_global_route_drv.rpt

save_checkpoint 9_global_route -def
