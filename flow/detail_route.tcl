source flow/common.tcl
set clock_tree_built 1
load_checkpoint 9_global_route {ss ff}
apply_dont_use

# ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6] \
    -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at the fast corner has only its margin to spare, and the estimates of
# global routing miss extraction by a few picoseconds either way. Setup and
# hold are therefore repaired once more on extracted wires.
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
shift_input_hold
keep_scan_enable 1
repair_routed [setting SETUP_MARGIN_PS 20] [setting HOLD_MARGIN_PS 15] $rules \
    [setting MIN_ROUTING_LAYER M2] [setting MAX_ROUTING_LAYER M6] \
    [expr {[setting HOLD_CELLS] ne "" ? "hold_repair_begin" : ""}] hold_repair_end
keep_scan_enable 0
restore_input_hold
lassign [check_routed_design $reports/10_route_drc.rpt] markers faults
set report [open $reports/10_detail_route_checks.rpt w]
puts $report "router violations  $markers"
puts $report "wiring faults      $faults"
puts $report "antenna nets       [check_antennas -report_file $reports/10_antennas.rpt]"
close $report

# The database is written before extraction, which drops the router's
# patches.
save_checkpoint 10_detail_route

# TIMING ON EXTRACTED WIRES
extract_for_timing $rules
report_timing_summary 10_detail_route
report_clock_tree 10_detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_detail_route_drv.rpt
