read_db $env(CHECK_SOURCE)
set block [ord::get_db_block]
set level $env(CHECK_LEVEL)
set stage [file rootname [file tail $env(CHECK_SOURCE)]]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc verdict {key ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $key: $text"
}

# OUTLINE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$height > 0 ? $width / $height : 0.0}]
set wanted $env(CHECK_ASPECT)
verdict outline_$level [expr {abs($aspect - $wanted) <= 0.01 * $wanted}] \
    [format "%.3f x %.3f um is %.3f:1 at %s, target %s:1 within 1%%" $width $height $aspect $stage $wanted]

if {$level ne "npc_cluster"} {
    exit
}

# PARTITIONS
# Two rows of four, one on each side of the die's middle, so that the
# spine runs between them. Channels are the gaps between neighbours in a row.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npc_engine"} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set middle [expr {[microns [$die yMin]] + $height / 2}]
set south {}
set north {}
foreach partition $partitions {
    lassign $partition name lx ly ux uy
    if {$uy <= $middle + 1e-6} {
        lappend south $partition
    } elseif {$ly >= $middle - 1e-6} {
        lappend north $partition
    }
}
set rows_ok [expr {[llength $partitions] == 8 && [llength $south] == 4 && [llength $north] == 4}]
set spine "none"
if {$rows_ok} {
    set south_top [tcl::mathfunc::max {*}[lmap partition $south {lindex $partition 4}]]
    set north_bottom [tcl::mathfunc::min {*}[lmap partition $north {lindex $partition 2}]]
    set spine [format "%.1f um" [expr {$north_bottom - $south_top}]]
}
verdict rows_$level $rows_ok \
    "[llength $partitions] partitions, [llength $south] south and [llength $north] north of the middle, spine $spine"

set widest 0.0
set widest_pair "none"
set overlaps 0
foreach row [list $south $north] {
    set row [lsort -real -index 1 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
        set left [lindex $row [expr {$index - 1}]]
        set right [lindex $row $index]
        set gap [expr {[lindex $right 1] - [lindex $left 3]}]
        if {$gap < 0} {
            incr overlaps
        }
        if {$gap > $widest} {
            set widest $gap
            set widest_pair "[lindex $left 0] and [lindex $right 0]"
        }
    }
}
set limit $env(CHECK_CHANNEL_UM)
verdict channels_$level [expr {$rows_ok && $widest <= $limit + 1e-6 && $overlaps == 0}] \
    [format "widest channel %.2f um (%s), %d overlaps, limit %s um" $widest $widest_pair $overlaps $limit]

# PIN EDGES
# Each port group sits on its edge, judged by the middle of its pin shapes.
set edges {
    header_in_* west
    header_out_* east
    lookup_* north
    refill_* north
    apb_* south
    pclk south
    presetn south
    clk south
}
set lx [microns [$die xMin]]
set ly [microns [$die yMin]]
set ux [microns [$die xMax]]
set uy [microns [$die yMax]]
set placed 0
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set distance [dict create west [expr {$x - $lx}] east [expr {$ux - $x}] south [expr {$y - $ly}] north [expr {$uy - $y}]]
    if {[llength [$bterm getBPins]] == 0 || [dict get $distance $side] > 1.0} {
        lappend misplaced "$name ($side)"
    }
    incr placed
}
verdict pin_edges_$level [expr {$placed > 0 && [llength $misplaced] == 0}] \
    "[expr {$placed - [llength $misplaced]}] of $placed header, memory, APB and clock pins on their edges[expr {[llength $misplaced] ? ", off: [join [lrange $misplaced 0 4] {, }]" : ""}]"
