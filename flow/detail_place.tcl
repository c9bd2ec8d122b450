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

# Setup repair may take out the buffer between a port and its logic, as it
# did at the top's clock tree step on refill_rsp_valid and rst_n, which
# fails sign-off's port buffer check. Where HOLD_PORT_BUFFERS is set, each
# port's own buffer is held, as sized here, to the end of the flow.
if {[setting HOLD_PORT_BUFFERS 0]} {
    set held 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "port buffers held: $held"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary 7_detail_place
report_design_size 7_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_place_drv.rpt

save_checkpoint 7_detail_place -def
