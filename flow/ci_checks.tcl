source flow/common.tcl
set stage [setting CHECK_STAGE 6_scan_stitch]
load_checkpoint $stage
set block [ord::get_db_block]
set failures {}
set report [open $reports/ci_checks.rpt w]

proc fail {message} {
    lappend ::failures $message
    puts $::report "FAIL $message"
}

# UNCONSTRAINED ENDPOINTS
# Every timing gap that the timer finds is a failure: unconstrained ends,
# unclocked registers, loops and detached generated clocks.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/ci_check_setup.rpt
if {[file size $reports/ci_check_setup.rpt] > 0} {
    fail "timing setup gaps, listed in ci_check_setup.rpt"
}

# CONSTRAINTS THAT MATCH NOTHING
# The query commands are wrapped while both modes' constraints run again, so
# that every pattern is tried on the design exactly as the file builds it,
# loops and variables included.
set empty_queries {}
proc checked_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [::real_$command -quiet {*}$options $pattern]] == 0} {
            lappend ::empty_queries "$::current_sdc: $command $pattern matches nothing"
        }
    }
    return [::real_$command {*}$args]
}

set queries {get_ports get_pins get_cells get_lib_cells get_nets get_clocks}
foreach command $queries {
    rename ::$command ::real_$command
    proc ::$command {args} "checked_query $command {*}\$args"
}
foreach sdc [list $env(SDC_FUNC) $env(SDC_SHIFT)] {
    set current_sdc [file tail $sdc]
    source $sdc
}
foreach command $queries {
    rename ::$command {}
    rename ::real_$command ::$command
}
foreach query [lsort -unique $empty_queries] {
    fail $query
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on an east or west face, and apart from the
# other macros.
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [core_box] core_lx core_ly core_ux core_uy
set boxes {}
foreach inst [block_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[dbu [$box xMin]] < $core_lx - 1e-6 || [dbu [$box yMin]] < $core_ly - 1e-6
        || [dbu [$box xMax]] > $core_ux + 1e-6 || [dbu [$box yMax]] > $core_uy + 1e-6} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}
if {[llength $boxes] == 0} {
    fail "no macro found"
}

# SUPPLIES
# Every supply pin is on its net. The grid's own shapes, with the macro pins
# they reach, are checked where the grid is built, since cells off their rows
# after global placement cannot touch the rails yet.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$term getNet]
            if {$net eq "NULL"} {
                fail "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
            } elseif {[$net getSigType] ne $type} {
                fail "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
            }
        }
    }
}

close $report
if {[llength $failures]} {
    puts "CI CHECKS FAILED: [llength $failures]"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CI CHECKS PASSED"
