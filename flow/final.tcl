source flow/common.tcl
set clock_tree_built 1
load_checkpoint 10_detail_route {ss ff}

# FILL
# Every gap in the rows gets a decap or filler cell after routing, the
# largest that fits. The router's checker runs again below, because decaps
# carry M1 shapes of their own.
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# CHECKS
lassign [check_routed_design $reports/11_final_drc.rpt] markers faults
set report [open $reports/11_final_checks.rpt w]
puts $report "router violations  $markers"
puts $report "wiring faults      $faults"
puts $report "antenna nets       [check_antennas -report_file $reports/11_final_antennas.rpt]"
close $report

# RESULTS
save_checkpoint 11_final -def -verilog

# TIMING ON EXTRACTED WIRES
# The timer takes the parasitics from the SPEF, as sign-off reads them.
extract_for_spef $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/11_final.spef
read_spef $results/11_final.spef
report_timing_summary 11_final
report_clock_tree 11_final
report_design_size 11_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_drv.rpt
