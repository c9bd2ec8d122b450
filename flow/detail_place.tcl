source flow/common.tcl
load_checkpoint 6_scan_stitch
apply_dont_use
set_layer_range

# PORT BUFFERS, REPAIR AND LEGALIZE
# Every switching port gets its own buffer next to the pin. scan_en, held by
# case analysis, already drives only the root of its tree.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER_CELL BUFx3_ASAP7_75t_L]
estimate_parasitics -placement
repair_nets
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary 7_detail_place
report_design_size 7_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_place_drv.rpt

save_checkpoint 7_detail_place -def
