set results $env(RESULTS)
set reports $env(REPORTS)
file mkdir $results $reports

# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc corner_libs {corner} {
    return $::env(LIB_FILES_[string toupper $corner])
}

# VIEWS
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_timing_views {{corner ss}} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# Before the clock tree the clock is ideal, with the insertion budget as its
# latency, so that macros and registers see it alike.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FUNC)
    }
    read_sdc $sdc
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        foreach clock [all_clocks] {
            set_clock_latency [expr {[setting CLOCK_LATENCY_PS 0] * 1.0}] $clock
        }
    }
}

# CHECKPOINTS
proc load_checkpoint {name {corner ss}} {
    read_timing_views $corner
    read_db $::results/$name.odb
    read_constraints
    set_wire_values
}

proc save_checkpoint {name args} {
    write_db $::results/$name.odb
    if {"-def" in $args} {
        write_def $::results/$name.def
    }
    if {"-verilog" in $args} {
        write_verilog $::results/$name.v
    }
}

# REPORTS
proc report_timing_summary {stage} {
    set file $::reports/${stage}_timing.rpt
    report_wns > $file
    report_tns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    puts "$stage: WNS [format %.1f [sta::worst_slack_cmd max]] ps, TNS [format %.1f [sta::total_negative_slack_cmd max]] ps"
}

proc report_design_size {stage} {
    set file $::reports/${stage}_area.rpt
    report_design_area > $file
    report_cell_usage >> $file
}

# SYNCHRONIZERS
# Instances of the modules that synthesis keeps whole, read from its netlist.
proc kept_module_instances {netlist modules} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set found {}
    foreach module $modules {
        foreach {line name} [regexp -all -inline -line "^\\s*${module}\\S*\\s+(\\S+)\\s*\\(" $text] {
            lappend found [string trimleft $name \\]
        }
    }
    return $found
}
