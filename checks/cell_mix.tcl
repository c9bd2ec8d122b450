read_db $env(CHECK_SOURCE)
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# CELLS BY KIND
# Logic cells exclude fill, decap and taps. Utilization counts logic cells,
# taps and macros over the core, as the sign-off command does.
set logic 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set blocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr blocks [$master getName]
    } elseif {[$master isFiller]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr logic
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set block_list {}
dict for {name count} $blocks {
    lappend block_list $name:$count
}
puts [format "MIX cells %d slvt %d taps %d cell_area %.3f macro_area %.3f core_area %.3f die %.3f %.3f macros %s" \
    $logic $slvt $taps $cell_area $macro_area $core_area [microns [$die dx]] [microns [$die dy]] [join $block_list ,]]
