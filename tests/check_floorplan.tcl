source flow/common.tcl
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level $env(DESIGN)
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc near {a b {tolerance 0.001}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc overlaps {a b margin} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    lassign $margin mx my
    if {$my eq ""} {
        set my $mx
    }
    return [expr {$alx < $bux + $mx - 1e-6 && $aux > $blx - $mx + 1e-6
        && $aly < $buy + $my - 1e-6 && $auy > $bly - $my + 1e-6}]
}

# The edge a pin stands on, or "inside".
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}]
    set y [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2.0}]
    set margin 0.5
    if {$x < $margin} {
        return west
    } elseif {$x > $::die_width - $margin} {
        return east
    } elseif {$y < $margin} {
        return south
    } elseif {$y > $::die_height - $margin} {
        return north
    }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set die [$block getDieArea]
set die_width [dbu [$die dx]]
set die_height [dbu [$die dy]]
lassign [core_box] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# OUTLINE
set aspect [setting CORE_ASPECT_RATIO 1.5]
check [near [expr {$die_width / $die_height}] $aspect 0.01] \
    [format "die %.3f x %.3f um is %.3f:1 (target %s:1)" $die_width $die_height [expr {$die_width / $die_height}] $aspect]

if {$level eq "npc_engine"} {

    # UTILIZATION
    # Utilization counts cells and macros over the core. The placed design must
    # leave the layout growth free below the target, and reach the target once
    # grown, unless the tallest macro sets the core height.
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        }
    }
    set macros [macro_area]
    set target [expr {[setting CORE_UTILIZATION 54] / 100.0}]
    set growth [setting LAYOUT_GROWTH 0.15]
    set placed [expr {($cell_area + $macros) / $core_area}]
    set grown [expr {($cell_area * (1.0 + $growth) + $macros) / $core_area}]
    set tallest 0.0
    foreach inst [block_macros] {
        set tallest [expr {max($tallest, [dbu [[$inst getMaster] getHeight]])}]
    }
    set least_height [expr {ceil(($tallest + 2 * [setting MACRO_HALO 1.0]) / 0.270) * 0.270}]
    set height_bound [expr {($core_uy - $core_ly) <= $least_height + 0.270 * 2 + 1e-6}]
    check [expr {$placed <= $target}] [format "placed utilization %.1f%% is at most %.0f%%" [expr {100 * $placed}] [expr {100 * $target}]]
    check [expr {$grown >= $target - 0.03 || $height_bound}] [format \
        "grown utilization %.1f%% reaches %.0f%% (less 3 points)%s" [expr {100 * $grown}] [expr {100 * $target}] \
        [expr {$height_bound ? ", or the core is as low as the tallest macro allows" : ""}]]

    # MACROS
    proc one_macro {master} {
        set found [macros_of $master]
        check [expr {[llength $found] == 1}] "one $master"
        return [lindex $found 0]
    }

    set data [one_macro fakeram_256x128]
    set tag [one_macro fakeram7_64x21]
    set scratchpads [macros_of fakeram_256x64]
    check [expr {[llength $scratchpads] == 2}] "two fakeram_256x64"

    lassign [box_of $data] data_lx data_ly data_ux data_uy
    check [near $data_lx $core_lx] "instruction data SRAM flush on the west core edge"
    check [expr {[$data getOrient] eq "MY"}] "instruction data SRAM pins face east ([$data getOrient])"

    lassign [box_of $tag] tag_lx tag_ly tag_ux tag_uy
    set gap [setting TAG_SRAM_GAP 6.0]
    check [expr {$tag_lx - $data_ux >= $gap - 1e-6}] [format "tag SRAM %.2f um from the data SRAM pin face (at least %s)" [expr {$tag_lx - $data_ux}] $gap]
    check [expr {[$tag getOrient] eq "MY"}] "tag SRAM pins face east ([$tag getOrient])"

    foreach scratchpad $scratchpads {
        lassign [box_of $scratchpad] lx ly ux uy
        check [near $ux $core_ux] "[$scratchpad getName] flush on the east core edge"
        check [expr {[$scratchpad getOrient] in {R0 MX}}] "[$scratchpad getName] pins face west ([$scratchpad getOrient])"
    }
    if {[llength $scratchpads] == 2} {
        lassign [box_of [lindex $scratchpads 0]] -> lower_ly -> lower_uy
        lassign [box_of [lindex $scratchpads 1]] -> upper_ly -> upper_uy
        check [expr {$upper_ly >= $lower_uy - 1e-6 && $upper_ly - $lower_uy < 0.5}] "scratchpad halves stacked"
        check [expr {[[lindex $scratchpads 0] getOrient] ne [[lindex $scratchpads 1] getOrient]}] "scratchpad halves mirrored"
    }

    # PIN FACE KEEP-OUTS
    proc face_covered {x_from x_to y_from y_to} {
        foreach blockage [[ord::get_db_block] getBlockages] {
            set box [$blockage getBBox]
            if {[dbu [$box xMin]] <= $x_from + 1e-6 && [dbu [$box xMax]] >= $x_to - 1e-6
                && [dbu [$box yMin]] <= $y_from + 1e-6 && [dbu [$box yMax]] >= $y_to - 1e-6} {
                return 1
            }
        }
        return 0
    }
    check [face_covered $data_ux $tag_lx $data_ly $data_uy] "keep-out between the data SRAM pin face and the tag SRAM"
    set depth [setting PIN_FACE_DEPTH 3.0]
    check [face_covered $tag_ux [expr {$tag_ux + $depth}] $tag_ly $tag_uy] "keep-out in front of the tag SRAM pins"
    foreach scratchpad $scratchpads {
        lassign [box_of $scratchpad] lx ly ux uy
        check [face_covered [expr {$lx - $depth}] $lx $ly $uy] "keep-out in front of [$scratchpad getName] pins"
    }

    # PINS
    set pin_layer [setting PIN_LAYER M5]
    set wrong_side 0
    set wrong_layer 0
    set positions {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[pin_edge $bterm] ne "north"} {
            incr wrong_side
        }
        if {[pin_layers $bterm] ne [list $pin_layer]} {
            incr wrong_layer
        }
        set box [$bterm getBBox]
        dict set positions [$bterm getName] [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}]
    }
    check [expr {[dict size $positions] > 0 && $wrong_side == 0}] "[dict size $positions] signal pins on the north edge ($wrong_side elsewhere)"
    check [expr {$wrong_layer == 0}] "signal pins on $pin_layer ($wrong_layer elsewhere)"
    check [expr {[dict exists $positions clk] && abs([dict get $positions clk] - $die_width / 2) < 0.1}] "clock pin at the middle of the edge"

    proc group_centre {positions pattern} {
        set sum 0.0
        set count 0
        dict for {name x} $positions {
            if {[string match $pattern $name]} {
                set sum [expr {$sum + $x}]
                incr count
            }
        }
        return [expr {$count ? $sum / $count : -1}]
    }
    set order {refill_* lookup_req_* clk lookup_rsp_* load_* unload_*}
    set centres [lmap pattern $order {group_centre $positions $pattern}]
    check [expr {-1 ni $centres && $centres eq [lsort -real $centres]}] "west to east: $order"

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            set layers [pin_layers $bterm]
            check [expr {$layers eq [list [setting PDN_PIN_LAYER M6]]}] "[$bterm getName] pins on $layers"
        }
    }

} else {

    # ENGINES
    # Two rows of four about the spine, the south row R0 and the north row MX,
    # so that every engine's pin edge faces the spine.
    set engines [macros_of npc_engine]
    check [expr {[llength $engines] == 8}] "eight engines ([llength $engines])"
    set middle_y [expr {$die_height / 2.0}]
    set south {}
    set north {}
    foreach inst $engines {
        lassign [box_of $inst] lx ly ux uy
        if {$uy <= $middle_y} {
            lappend south [list $inst $lx $ly $ux $uy]
        } elseif {$ly >= $middle_y} {
            lappend north [list $inst $lx $ly $ux $uy]
        }
    }
    check [expr {[llength $south] == 4 && [llength $north] == 4}] \
        "four engines south and four north of the middle ([llength $south] and [llength $north])"
    foreach entry $south {
        set inst [lindex $entry 0]
        check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in the south row is R0 ([$inst getOrient])"
    }
    foreach entry $north {
        set inst [lindex $entry 0]
        check [expr {[$inst getOrient] eq "MX"}] "[$inst getName] in the north row is MX ([$inst getOrient])"
    }
    foreach inst $engines {
        check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
    }

    # CHANNELS AND SPINE
    set limit [setting CHANNEL_LIMIT 12]
    set channels {}
    foreach row [list $south $north] {
        set row [lsort -real -index 1 $row]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set width [expr {[lindex $right 1] - [lindex $left 3]}]
            lappend channels [list $width [lindex $left 3] [lindex $right 1] [lindex $left 2] [lindex $left 4]]
            check [expr {$width > 0 && $width <= $limit + 1e-6}] [format \
                "channel between %s and %s is %.3f um (at most %s)" [[lindex $left 0] getName] [[lindex $right 0] getName] $width $limit]
        }
    }
    if {[llength $south] && [llength $north]} {
        set spine [expr {[tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 2}]]
            - [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 4}]]}]
        set least [setting SPINE_HEIGHT 52]
        check [expr {$spine >= $least - 1e-6}] [format "spine %.3f um high (at least %s)" $spine $least]
    }

    # NO ROWS IN CHANNELS
    # The channels carry wires alone, so no row piece may reach into one.
    set rows_in_channels 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_box [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
        foreach channel $channels {
            lassign $channel width lx ux ly uy
            incr rows_in_channels [overlaps $row_box [list $lx $ly $ux $uy] -0.001]
        }
    }
    check [expr {$rows_in_channels == 0}] "no row in a channel ($rows_in_channels found)"

    # ROUTING OVER THE ENGINES
    # M1 to M6 are blocked over each engine, short of its pin strip, so the top
    # crosses an engine only on M7.
    set uncovered {}
    foreach inst $engines {
        lassign [box_of $inst] lx ly ux uy
        foreach layer {M1 M2 M3 M4 M5 M6} {
            set covered 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[[$box getTechLayer] getName] eq $layer
                    && [dbu [$box xMin]] <= $lx + 1e-6 && [dbu [$box xMax]] >= $ux - 1e-6
                    && [dbu [$box yMax]] - [dbu [$box yMin]] >= 0.9 * ($uy - $ly)} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend uncovered "[$inst getName] $layer"
            }
        }
    }
    check [expr {[llength $uncovered] == 0}] "M1 to M6 blocked over every engine ([llength $uncovered] open: [lrange $uncovered 0 3])"

    # PINS
    # Header in on the west edge, header out on the east, the lookup memory and
    # instruction store on the north, and APB, clock, resets and scan on the
    # south, with clk at the middle of the south edge.
    set edges {
        header_in_* west header_out_* east lookup_* north refill_* north
        apb_* south pclk south presetn south clk south rst_n south scan_* south
    }
    set layers {west M4 east M4 north M5 south M5}
    set misplaced {}
    set unassigned {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set wanted ""
        foreach {pattern edge} $edges {
            if {[string match $pattern $name]} {
                set wanted $edge
                break
            }
        }
        set edge [pin_edge $bterm]
        if {$wanted eq ""} {
            lappend unassigned $name
        } elseif {$edge ne $wanted || [pin_layers $bterm] ne [list [dict get $layers $edge]]} {
            lappend misplaced "$name ($edge [pin_layers $bterm])"
        }
    }
    check [expr {[llength $misplaced] == 0}] "every signal pin on its edge and layer ([llength $misplaced] not: [lrange $misplaced 0 3])"
    check [expr {[llength $unassigned] == 0}] "every signal pin belongs to an interface ([llength $unassigned] not: [lrange $unassigned 0 3])"
    set clock_pin [$block findBTerm clk]
    set clock_box [$clock_pin getBBox]
    set clock_x [expr {([dbu [$clock_box xMin]] + [dbu [$clock_box xMax]]) / 2.0}]
    check [expr {[pin_edge $clock_pin] eq "south" && abs($clock_x - $die_width / 2) < 0.1}] \
        [format "clk at the middle of the south edge (x %.3f um)" $clock_x]
}

# KEEP-OUTS
# Rows stop a halo short of every macro. Before legalization the placer may
# let a cell overlap a macro's edge, so only a centre more than 2 um inside a
# macro counts. Once the cells are legalized, none may stand within a halo.
set halo [setting MACRO_HALO 1.0]
set halo_x [setting MACRO_HALO_X $halo]
set legal [setting CHECK_LEGAL 0]
set macro_boxes [lmap macro [block_macros] {box_of $macro}]
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    foreach macro_box $macro_boxes {
        incr rows_in_halo [overlaps $row_box $macro_box [list [expr {$halo_x - 0.001}] [expr {$halo - 0.001}]]]
    }
}
check [expr {$rows_in_halo == 0}] "no row within the macro halos of $halo_x um beside and $halo um above and below ($rows_in_halo found)"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] lx ly ux uy
    set centre [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    set cell_box [expr {$legal ? [list $lx $ly $ux $uy] : [concat $centre $centre]}]
    foreach macro_box $macro_boxes {
        incr intruders [overlaps $cell_box $macro_box [expr {$legal ? [list $halo_x $halo] : -2.0}]]
    }
}
set what [expr {$legal ? "no cell within the macro halos" : "no cell centre deep on a macro"}]
check [expr {$intruders == 0}] "$what ($intruders found)"
foreach inst [block_macros] {
    check [expr {[$inst getOrient] in {R0 MX MY R180}}] "[$inst getName] not turned by 90 degrees"
}

# ROUTING LAYERS
# The flow's layer range is the specification's. No signal wire is drawn
# above the top routing layer and no supply wire above the top supply layer.
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set max_layer [setting MAX_ROUTING_LAYER]
check [expr {$max_layer eq $top_layer}] "routing stops at $max_layer (specification: $top_layer)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set signal_above 0
set supply_above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                incr supply_above
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr signal_above
            }
        }
    }
}
check [expr {$signal_above == 0}] "no signal wire above $top_layer ($signal_above found)"
check [expr {$supply_above == 0}] "no supply wire above $top_supply_layer ($supply_above found)"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI and QN to its
# scan_out pin. Every scan flop is on exactly one chain, no chain ends on a
# synchronizer, and no chain changes clock: a clock named in
# SCAN_CLOCK_CHAINS has its chain to itself, and the other chains are
# balanced.
proc buffered_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
            } else {
                lappend loads $term
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set input NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chains [setting SCAN_CHAINS 4]
set own_chains {}
foreach pair [setting SCAN_CLOCK_CHAINS] {
    lassign [split $pair :] clock chain
    dict set own_chains $chain $clock
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set synchronizers [kept_module_instances $env(RESULTS)/1_synth.v $env(SCAN_EXCLUDE_MODULES)]
set shared_lengths {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set clocks {}
    while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"] && $length <= $scan_flops} {
        set next "NULL"
        foreach term [buffered_loads $net] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set last [$term getInst]
                set next [[$last findITerm QN] getNet]
                set clock [clock_port [[$last findITerm CLK] getNet]]
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
                break
            }
        }
        set net $next
        incr length
    }
    set ended [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    check $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    incr seen $length
    if {$last ne ""} {
        set top [lindex [split [$last getName] /] 0]
        check [expr {[lsearch -exact $synchronizers $top] < 0}] "chain $chain ends on [$last getName], not a synchronizer"
    }
    if {[dict exists $own_chains $chain]} {
        set clock [dict get $own_chains $chain]
        check [expr {$clocks eq [list $clock]}] "chain $chain holds $clock flops alone (clocks: $clocks)"
    } else {
        set single [expr {[llength $clocks] == 1 && [lindex $clocks 0] ni [dict values $own_chains]}]
        check $single "chain $chain stays on one shared clock (clocks: $clocks)"
        lappend shared_lengths $length
    }
}
if {[llength $shared_lengths]} {
    set longest [tcl::mathfunc::max {*}$shared_lengths]
    set shortest [tcl::mathfunc::min {*}$shared_lengths]
    check [expr {$longest - $shortest <= 1}] "shared chains balanced: $shared_lengths"
}
check [expr {$seen == $scan_flops}] "chains hold all $scan_flops scan flops ($seen)"

# Chain c of engine e passes straight from port 8 + 4e + c to the engine's
# own scan pins.
if {$level eq "npc_cluster"} {
    set engine_chains [setting ENGINE_SCAN_CHAINS 4]
    set wrong {}
    foreach inst [macros_of npc_engine] {
        regexp {(\d+)$} [$inst getName] -> engine
        for {set chain 0} {$chain < $engine_chains} {incr chain} {
            set port [expr {$chains + $engine_chains * $engine + $chain}]
            set found 0
            foreach term [buffered_loads [[$block findBTerm "scan_in\[$port\]"] getNet]] {
                if {[$term getInst] eq $inst && [[$term getMTerm] getName] eq "scan_in\[$chain\]"} {
                    set found 1
                }
            }
            if {!$found || ![reaches_port [[$inst findITerm "scan_out\[$chain\]"] getNet] "scan_out\[$port\]"]} {
                lappend wrong "[$inst getName] chain $chain"
            }
        }
    }
    check [expr {[llength $wrong] == 0}] "engine chains on their ports ([llength $wrong] not: [lrange $wrong 0 3])"
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "scan_in*"]]
    check [expr {$ports == $chains + [llength [macros_of npc_engine]] * $engine_chains}] \
        "$ports scan inputs: $chains chains of the top and $engine_chains of each engine"
}

puts "$failures failed"
exit [expr {$failures > 0}]
