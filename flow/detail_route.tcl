source flow/common.tcl
set clock_tree_built 1
load_checkpoint 9_global_route {ss ff}
apply_dont_use

# ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6] \
    -verbose 1

# REPAIR ON EXTRACTED WIRES
# Estimates before routing read the clock nets several times heavier than
# extraction does, so the registers come out earlier against the SRAMs than
# placement saw. Setup and hold are repaired again on extracted wires, and
# each round is routed and extracted anew. Every net is priced exactly,
# because the quick pricing of most nets read the fast corner's hold 26 ps
# better than sign-off's extraction.
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin [setting SETUP_MARGIN_PS 20] -hold_margin [setting HOLD_MARGIN_PS 15] \
    -extract_args [list -ext_model_file $rules -exact] \
    -route_args [list -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6]]
detailed_route -check_only -output_drc $reports/10_route_drc.rpt
set report [open $reports/10_detail_route_checks.rpt w]
puts $report "router violations [count_router_violations $reports/10_route_drc.rpt]"
puts $report "antenna nets      [check_antennas -report_file $reports/10_antennas.rpt]"
close $report

# The database is written before extraction, which drops the router's
# patches.
save_checkpoint 10_detail_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules -exact -for_timing
report_timing_summary 10_detail_route
report_clock_tree 10_detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_detail_route_drv.rpt
