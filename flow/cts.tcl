source flow/common.tcl
load_checkpoint 7_detail_place {ss ff}
set block [ord::get_db_block]
set db [ord::get_db]
apply_dont_use
set_layer_range

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers, which costs hold buffers on every SRAM input. Each SRAM clock pin
# is driven by a clock gate of its own, so the gate's clock pin is what leaves
# the net while the tree is built and joins the register tree after it; the
# net from the gate to the SRAM stays as it is. An SRAM pin that is not driven
# by its own gate stops the step, since hanging the pin itself would bypass
# the gate.
set hung {}
foreach pattern [setting CLOCK_HUNG_MACROS] {
    foreach inst [block_macros] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal]} {
                continue
            }
            if {![sta::is_clock [get_pins [$inst getName]/[[$term getMTerm] getName]]]} {
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
            set gate [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0
                    || ![string match ICG* [[$gate getMaster] getName]]} {
                error "cts: [$inst getName]/[[$term getMTerm] getName] is not driven by a clock gate of its own"
            }
            set gate_clock [$gate findITerm CLK]
            lappend hung [list $inst $term $gate $gate_clock [$gate_clock getNet]]
            $gate_clock disconnect
        }
    }
}

proc term_location {term} {
    set box [$term getBBox]
    return [list [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}] \
        [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2.0}]]
}

# CLOCK TRUNK
# Where a level names a trunk buffer, the clock runs from its pin straight
# to a root buffer at the middle of the hardened blocks' clock pins, and the
# tree is built from there. At the top this takes clk north from the south
# edge through the middle channel of the south row to the middle of the
# spine. Both buffers, the port's net and the trunk are kept as they are
# while the tree is built.
set trunk_cell [setting CLOCK_TRUNK_BUFFER]
if {$trunk_cell ne ""} {
    set clock_port [$block findBTerm [setting CLOCK_TRUNK_PORT clk]]
    set port_net [$clock_port getNet]
    set port_box [[lindex [$clock_port getBPins] 0] getBBox]
    set port_x [expr {([dbu [$port_box xMin]] + [dbu [$port_box xMax]]) / 2.0}]
    set port_y [expr {([dbu [$port_box yMin]] + [dbu [$port_box yMax]]) / 2.0}]

    set pins {}
    foreach inst [block_macros] {
        foreach term [$inst getITerms] {
            if {[$term getNet] eq $port_net} {
                lappend pins [term_location $term]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "cts: no hardened block on [$clock_port getName] for the trunk to reach"
    }
    set root_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set root_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]

    set master [$db findMaster $trunk_cell]
    set sinks [$port_net getITerms]
    set port_buffer [odb::dbInst_create $block $master clock_trunk_port]
    set trunk_net [odb::dbNet_create $block clock_trunk]
    set root_buffer [odb::dbInst_create $block $master clock_trunk_root]
    set root_net [odb::dbNet_create $block clock_root]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $trunk_net
    [$root_buffer findITerm A] connect $trunk_net
    [$root_buffer findITerm Y] connect $root_net
    foreach term $sinks {
        $term disconnect
        $term connect $root_net
    }
    $port_buffer setLocation [um $port_x] [um [expr {$port_y + 1.0}]]
    $root_buffer setLocation [um $root_x] [um $root_y]
    foreach buffer [list $port_buffer $root_buffer] {
        $buffer setPlacementStatus PLACED
    }
    detailed_placement
    foreach buffer [list $port_buffer $root_buffer] {
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
    }
    foreach net [list $port_net $trunk_net] {
        $net setSigType CLOCK
        $net setDoNotTouch 1
    }
    $root_net setSigType CLOCK
    puts [format "clock trunk from (%.2f, %.2f) to the root at (%.2f, %.2f) um" $port_x $port_y $root_x $root_y]
}

# TREE
# The builder may size its cells among every buffer of the libraries, so
# all but the listed ones are barred while it runs.
set barred {}
if {[setting CTS_BUFFERS] ne ""} {
    foreach cell [get_lib_cells {*/BUF* */INV* */CKINV* */HB*}] {
        if {[get_name $cell] ni [setting CTS_BUFFERS]} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
}
build_clock_tree [setting CTS_MAX_SKEW_PS 25] [setting CTS_MAX_SLEW_PS] [setting CTS_BUFFERS] [setting CTS_ROOT_BUFFER]
if {[llength $barred]} {
    unset_dont_use $barred
    apply_dont_use
}

# HANG THE MACROS
# Each SRAM's clock gate is moved beside the SRAM's clock pin. Its clock pin
# joins the tree CLOCK_GATE_HANG_LEVEL levels above the nearest register leaf
# (1 is the net that feeds that leaf buffer), so that the gate's own delay
# stands in for the levels it skips and the SRAM pin lines up with the
# registers.
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        set driver NULL
        set register 0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$term isOutputSignal]} {
                set driver $inst
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set register 1
            } elseif {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$register && $driver ne "NULL"} {
            lappend leaves $driver
        }
    }
    return $leaves
}

proc leaf_input_net {buffer} {
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    error "cts: [$buffer getName] has no input net"
}

proc is_tree_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4}]
}

set report [open $reports/8_cts_macros.rpt w]
foreach entry $hung {
    lassign $entry macro term gate gate_clock net
    lassign [term_location $term] pin_x pin_y
    set nearest NULL
    set best 1e9
    foreach leaf [leaf_buffers $net] {
        lassign [instance_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no leaf of the tree on [$net getName] for [$gate getName]"
    }
    set feed [leaf_input_net $nearest]
    for {set level 1} {$level < [setting CLOCK_GATE_HANG_LEVEL 1]} {incr level} {
        set driver NULL
        foreach feed_term [$feed getITerms] {
            if {[$feed_term isOutputSignal]} {
                set driver [$feed_term getInst]
            }
        }
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
            break
        }
        set feed [leaf_input_net $driver]
    }
    $gate_clock connect $feed

    # Out from the macro's pin face by the halo and half a gate.
    set macro_box [$macro getBBox]
    set step [expr {[setting MACRO_HALO_X [setting MACRO_HALO 1.0]] + [dbu [[$gate getMaster] getWidth]]}]
    if {$pin_x > ([dbu [$macro_box xMin]] + [dbu [$macro_box xMax]]) / 2.0} {
        set x [expr {[dbu [$macro_box xMax]] + $step / 2.0}]
    } else {
        set x [expr {[dbu [$macro_box xMin]] - $step * 1.5}]
    }
    $gate setLocation [um $x] [um $pin_y]
    $gate setPlacementStatus PLACED
    puts $report [format "%-32s gate %-40s %6.1f um from the pin, nearest leaf %s, hung on %s" [$macro getName] \
        [$gate getName] $best [$nearest getName] [$feed getName]]
}
close $report
global_connect
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# A chain stitched by place hops between leaves of the tree at almost every
# flop, and each such hop from QN straight into SI fails hold by the skew at
# the fast corner. Each chain keeps its flops and ports, but is walked leaf
# by leaf, so that only the hops between leaves are exposed to skew.
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4}]
}

# Loads of a net, seen through the buffers that repair put on it.
proc buffered_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[buffered_loads [$output getNet]]
                continue
            }
        }
        lappend loads $term
    }
    return $loads
}

# The flops of a chain in order from its scan input, each with the net that
# reaches its SI pin.
proc chain_flops {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next NULL
        foreach term [buffered_loads $net] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set next [$term getInst]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        lappend flops [list $next [[$next findITerm SI] getNet]]
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Where the path to a scan output leaves the last flop's net: the input of
# the first buffer that serves the port alone, or the port itself.
proc scan_out_attachment {port} {
    set attachment [[ord::get_db_block] findBTerm $port]
    set net [$attachment getNet]
    while {1} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$driver eq "NULL" || ![is_buffer $driver] || $loads != 1} {
            return $attachment
        }
        set attachment [$driver findITerm A]
        set net [$attachment getNet]
    }
}

proc nearest_walk {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance 1e9
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set member [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $member
        lassign $member - x y
    }
    return $order
}

# With SCAN_LEAF_ORDER = arrival the leaves of a chain are walked from the
# latest clock arrival to the earliest, so that each hop between leaves
# launches no earlier than it captures and needs no hold buffer.
set leaf_order [setting SCAN_LEAF_ORDER place]
if {$leaf_order eq "arrival"} {
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
}

proc leaf_arrival {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [get_property [get_pins [[lindex $member 0] getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $members]}]
}

set report [open $reports/8_cts_scan.rpt w]
for {set chain 0} {$chain < [setting SCAN_CHAINS 0]} {incr chain} {
    set flops [chain_flops "scan_in\[$chain\]"]
    if {[llength $flops] == 0} {
        continue
    }
    set first_net [lindex $flops 0 1]
    set output [scan_out_attachment "scan_out\[$chain\]"]

    # Leaves in walking order from the scan input, then flops within each.
    set leaves {}
    foreach flop $flops {
        set inst [lindex $flop 0]
        lassign [instance_location $inst] x y
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set port_box [[lindex [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [dbu [$port_box xMin]]
    set y [dbu [$port_box yMin]]
    if {$leaf_order eq "arrival"} {
        set centres [lsort -real -decreasing -index 3 [lmap centre $centres {
            linsert $centre end [leaf_arrival [dict get $leaves [lindex $centre 0]]]
        }]]
    } else {
        set centres [nearest_walk $centres $x $y]
    }
    set order {}
    foreach centre $centres {
        set walk [nearest_walk [dict get $leaves [lindex $centre 0]] $x $y]
        lappend order {*}$walk
        lassign [lindex $walk end] - x y
    }

    # Rewire SI pins and the chain's output.
    set previous $first_net
    foreach member $order {
        set si [[lindex $member 0] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[[lindex $member 0] findITerm QN] getNet]
    }
    # The chain's end may be a held port buffer.
    set end_buffer [$output getInst]
    set held [$end_buffer isDoNotTouch]
    $end_buffer setDoNotTouch 0
    $output disconnect
    $output connect $previous
    $end_buffer setDoNotTouch $held
    puts $report "chain $chain: [llength $order] flops under [dict size $leaves] leaves"
}
close $report

# Repair buffers that served only a scan input before the reorder now
# drive nothing, and go.
set removed 1
set dead 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            incr dead
        }
    }
}
puts "scan reorder: $dead repair buffers left without a load removed"

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that port delays
# count from the registers' mean arrival and the clock is propagated.
if {$leaf_order ne "arrival"} {
    set ::clock_tree_built 1
    read_constraints
}
estimate_parasitics -placement
report_clock_tree 8_cts_tree
repair_nets
shift_input_hold
repair_setup_then_hold
restore_input_hold
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary 8_cts
report_clock_tree 8_cts
report_design_size 8_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_drv.rpt

save_checkpoint 8_cts -def
