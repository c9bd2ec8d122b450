source flow/common.tcl
set stage $env(TRIAL_STAGE)
set corner $env(TRIAL_CORNER)
set kit_update $env(KIT_UPDATE_DIR)
set out $env(TRIAL_DIR)
file mkdir $out

# DESIGN
# Past the clock tree the constraints propagate the clock. Global route
# guides give the wires, and routed metal is extracted.
regexp {^(\d+)_} $stage -> stage_number
if {$stage_number >= 8} {
    set ::clock_tree_built 1
}
load_checkpoint $stage $corner
set block [ord::get_db_block]
set db [ord::get_db]
set wire_estimate [expr {$stage_number >= 9 ? "-global_routing" : "-placement"}]
if {$stage_number >= 10} {
    define_process_corner -ext_model_index 0 X
}

# Routed metal is extracted once with each set of rules before any swap,
# because a swapped cell's pins no longer meet its wires. The swapped states
# read the same parasitics again, which keeps every wire as routed.
proc use_wire_values {folder} {
    source $folder/setRC.tcl
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
    if {$::stage_number < 10} {
        estimate_parasitics $::wire_estimate
        return
    }
    set spef $::out/${::stage}_${::corner}_[file tail $folder].spef
    if {![dict exists $::extracted $spef]} {
        extract_parasitics -ext_model_file $folder/rcx_patterns.rules
        write_spef $spef
        dict set ::extracted $spef 1
    }
    read_spef $spef
}
set extracted {}
if {$stage_number >= 10} {
    use_wire_values $env(PLATFORM_DIR)
    use_wire_values $kit_update
}

proc slack_figures {} {
    return [list \
        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
        [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
        [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]]
}

set table [open $out/${stage}_$corner.tsv w]
puts $table "corner\tstate\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"

# KIT AS RELEASED
use_wire_values $env(PLATFORM_DIR)
puts $table [join [list $corner base {*}[slack_figures]] \t]

# SCALED CAPACITANCE
use_wire_values $kit_update
puts $table [join [list $corner scaled_rc {*}[slack_figures]] \t]

# ONE-FOR-ONE SWAPS
# Each banned instance takes its replacement from the kit update's table in
# place. The cells are not legalized, since a swap grows a cell by one site
# at most and the wires are estimated.
set replacement {}
set kind_of {}
set handle [open $kit_update/banned_cells.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] cell kind flavour family target
    dict set replacement $cell $target
    dict set kind_of $cell [expr {$family eq "-" ? $kind : "$kind $family"}]
}
close $handle

set swaps {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $replacement $name]} {
        continue
    }
    dict incr swaps "[dict get $kind_of $name] $name"
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [dict get $replacement $name]]
}
use_wire_values $kit_update
puts $table [join [list $corner scaled_rc_swapped {*}[slack_figures]] \t]

# SWAPS ALONE
use_wire_values $env(PLATFORM_DIR)
puts $table [join [list $corner swapped {*}[slack_figures]] \t]
close $table

# BANNED INSTANCES
set handle [open $out/${stage}_swaps.tsv w]
puts $handle "kind\tcell\tinstances"
set total 0
foreach key [lsort [dict keys $swaps]] {
    puts $handle "[lrange $key 0 end-1]\t[lindex $key end]\t[dict get $swaps $key]"
    incr total [dict get $swaps $key]
}
close $handle
puts "margin trial $stage $corner: $total banned instances of [llength [$block getInsts]]"

# WORST PATHS WITH THE UPDATE
use_wire_values $kit_update
set report $out/${stage}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
