lassign $argv start_file eco_file banned_file limit report_file

proc read_state {path} {
    set state [dict create outline {} pins {} macros {} cells {}]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set rest [lassign $line kind]
        switch $kind {
            die - core {
                dict set state outline $kind $rest
            }
            pin {
                dict lappend state pins [lindex $rest 0] [lrange $rest 1 end]
            }
            macro {
                dict set state macros [lindex $rest 0] [lrange $rest 1 end]
            }
            cell {
                dict set state cells [lindex $rest 0] [lrange $rest 1 end]
            }
        }
    }
    close $handle
    return $state
}

set start [read_state $start_file]
set eco [read_state $eco_file]

set replacement {}
set handle [open $banned_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] cell kind flavour family target
    dict set replacement $cell $target
}
close $handle

set faults {}
proc some {names} {
    set names [lsort -dictionary $names]
    set shown [join [lrange $names 0 4] ", "]
    return [expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}]
}

# OUTLINE, PINS AND MACROS
set outline_changed {}
foreach kind {die core} {
    if {[dict get $start outline $kind] ne [dict get $eco outline $kind]} {
        lappend outline_changed $kind
    }
}
if {[llength $outline_changed]} {
    lappend faults "the [join $outline_changed { and }] area changed"
}

set pins_changed {}
set start_pins [dict get $start pins]
set eco_pins [dict get $eco pins]
foreach name [lsort -unique [concat [dict keys $start_pins] [dict keys $eco_pins]]] {
    if {![dict exists $start_pins $name] || ![dict exists $eco_pins $name]
            || [lsort [dict get $start_pins $name]] ne [lsort [dict get $eco_pins $name]]} {
        lappend pins_changed $name
    }
}
if {[llength $pins_changed]} {
    lappend faults "[llength $pins_changed] pins changed ([some $pins_changed])"
}

set macros_moved {}
set start_macros [dict get $start macros]
set eco_macros [dict get $eco macros]
foreach name [lsort -unique [concat [dict keys $start_macros] [dict keys $eco_macros]]] {
    if {![dict exists $start_macros $name] || ![dict exists $eco_macros $name]
            || [dict get $start_macros $name] ne [dict get $eco_macros $name]} {
        lappend macros_moved $name
    }
}
if {[llength $macros_moved]} {
    lappend faults "[llength $macros_moved] macros moved, changed or missing ([some $macros_moved])"
}

# CELLS
# A banned cell that took its replacement is a swap, wherever legalization
# put it. Every other difference from the start counts as a change.
set start_cells [dict get $start cells]
set eco_cells [dict get $eco cells]
set swapped 0
set resized {}
set moved {}
set removed {}
set banned_left {}
dict for {name figures} $start_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
        continue
    }
    set master [lindex $figures 0]
    set now [dict get $eco_cells $name]
    if {[dict exists $replacement $master] && [lindex $now 0] eq [dict get $replacement $master]} {
        incr swapped
    } elseif {[lindex $now 0] ne $master} {
        lappend resized $name
    } elseif {$now ne $figures} {
        lappend moved $name
    }
}
set added {}
dict for {name figures} $eco_cells {
    if {![dict exists $start_cells $name]} {
        lappend added $name
    }
    if {[dict exists $replacement [lindex $figures 0]]} {
        lappend banned_left $name
    }
}
if {[llength $banned_left]} {
    lappend faults "[llength $banned_left] banned instances left ([some $banned_left])"
}

set instances [expr {[dict size $start_cells] + [dict size $start_macros]}]
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set share [expr {100.0 * $changed / $instances}]
if {$share >= $limit} {
    lappend faults "[format %.2f $share]% of instances changed beyond the swaps"
}

# REPORT
set lines [list \
    [format "%-16s %s" start $start_file] \
    [format "%-16s %s" eco $eco_file] \
    [format "%-16s %d" instances $instances] \
    [format "%-16s %d" swapped $swapped] \
    [format "%-16s %d" added [llength $added]] \
    [format "%-16s %d" resized [llength $resized]] \
    [format "%-16s %d" moved [llength $moved]] \
    [format "%-16s %d" removed [llength $removed]] \
    [format "%-16s %d (%.2f%%, limit %s%%)" "beyond swaps" $changed $share $limit] \
    [format "%-16s %d" "banned left" [llength $banned_left]] \
    [format "%-16s %s" "outline" [expr {[llength $outline_changed] ? "changed" : "unchanged"}]] \
    [format "%-16s %d of %d changed" pins [llength $pins_changed] [dict size $start_pins]] \
    [format "%-16s %d of %d moved or changed" macros [llength $macros_moved] [dict size $start_macros]] \
    [format "%-16s %s" faults [expr {[llength $faults] ? [join $faults {; }] : "none"}]]]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $faults]} {
    puts "eco check: FAIL"
    exit 1
}
puts "eco check: PASS"
