source flow/common.tcl
load_checkpoint 7_detail_place
set block [ord::get_db_block]
estimate_parasitics -placement

# SPINE CROSSING
# Signal nets whose pins lie on both sides of the die's middle cross the
# spine's middle, unless they go over the engines on M7.
set middle [expr {[dbu [[$block getDieArea] dx]] / 2.0}]
set spine_low 1e9
set spine_high 0
foreach inst [block_macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {min($spine_low, [dbu [$box yMax]])}]
    } else {
        set spine_high [expr {max($spine_high, [dbu [$box yMin]])}]
    }
}
set crossing 0
set beside 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set west 0
    set east 0
    set low 1e9
    set high 0
    foreach term [$net getITerms] {
        lassign [instance_location [$term getInst]] x y
        if {$x < $middle} { set west 1 } else { set east 1 }
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [dbu [$box xMin]]
        set y [dbu [$box yMin]]
        if {$x < $middle} { set west 1 } else { set east 1 }
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    if {$west && $east} {
        if {$high >= $spine_low && $low <= $spine_high} {
            incr crossing
        } else {
            incr beside
        }
    }
}
set report [open $reports/7_detail_place_spine.rpt w]
puts $report [format "spine from y %.3f to %.3f um, cut at x %.3f um" $spine_low $spine_high $middle]
puts $report "nets across the cut with a pin in the spine's rows  $crossing"
puts $report "nets across the cut outside them                    $beside"
close $report

# UNIT PLACES
# Where the registers of each top unit came to stand. The pins and the engines
# draw the distributor to the west end, the completion unit to the east end,
# the mid-spine registers, lookup accelerator and refill arbiter to the middle
# and the APB block to the south middle.
set units {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit]} {
        continue
    }
    lassign [instance_location $inst] x y
    dict lappend units $unit [list $x $y]
}
set report [open $reports/7_detail_place_units.rpt w]
puts $report [format "%-20s %9s %9s %9s %19s" unit registers "x mean" "y mean" "x from 10% to 90%"]
foreach unit [lsort [dict keys $units]] {
    set places [dict get $units $unit]
    set xs [lsort -real [lmap place $places { lindex $place 0 }]]
    set count [llength $places]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / $count}]
    puts $report [format "%-20s %9d %9.1f %9.1f %9.1f %9.1f" $unit $count $mean_x $mean_y \
        [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]]]
}
puts $report ""

# WORST SLACK BETWEEN UNITS
# Failing endpoints grouped by the top-level instance or port at each end.
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    regexp {^([^./]+)} [get_full_name [$path startpoint]] -> from
    regexp {^([^./]+)} [get_full_name [$path pin]] -> to
    set slack [expr {[$path slack] * 1e12}]
    if {[dict exists $pairs "$from $to"]} {
        lassign [dict get $pairs "$from $to"] worst count
        dict set pairs "$from $to" [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set pairs "$from $to" [list $slack 1]
    }
}
puts $report [format "%-22s %-22s %10s %9s" from to "worst ps" endpoints]
foreach {key value} [lsort -stride 2 -real -index {1 0} $pairs] {
    puts $report [format "%-22s %-22s %10.1f %9d" {*}$key {*}$value]
}
close $report
