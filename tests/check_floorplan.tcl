source flow/common.tcl
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

set die [$block getDieArea]
set die_width [dbu [$die dx]]
set die_height [dbu [$die dy]]
lassign [core_box] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# OUTLINE AND UTILIZATION
# Utilization counts cells and macros over the core. The placed design must
# leave the layout growth free below the target, and reach the target once
# grown, unless the tallest macro sets the core height.
set aspect [setting CORE_ASPECT_RATIO 1.5]
check [near [expr {$die_width / $die_height}] $aspect 0.01] \
    [format "die %.3f x %.3f um is %.3f:1 (target %s:1)" $die_width $die_height [expr {$die_width / $die_height}] $aspect]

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

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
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
foreach inst [block_macros] {
    check [expr {[$inst getOrient] in {R0 MX MY R180}}] "[$inst getName] not turned by 90 degrees"
}

# KEEP-OUTS
# Rows stop a halo short of every macro. Before legalization the placer may
# let a cell overlap a macro's edge, so only a centre more than 2 um inside a
# macro counts; once the cells are legalized, none may stand within a halo. Each pin face
# has a blockage strip in front of it.
set halo [setting MACRO_HALO 1.0]
set legal [setting CHECK_LEGAL 0]
proc overlaps {a b margin} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {$alx < $bux + $margin - 1e-6 && $aux > $blx - $margin + 1e-6
        && $aly < $buy + $margin - 1e-6 && $auy > $bly - $margin + 1e-6}]
}
set macro_boxes [lmap macro [block_macros] {box_of $macro}]
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    foreach macro_box $macro_boxes {
        incr rows_in_halo [overlaps $row_box $macro_box [expr {$halo - 0.001}]]
    }
}
check [expr {$rows_in_halo == 0}] "no row within the $halo um macro halos ($rows_in_halo found)"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] lx ly ux uy
    set centre [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    set cell_box [expr {$legal ? [list $lx $ly $ux $uy] : [concat $centre $centre]}]
    foreach macro_box $macro_boxes {
        incr intruders [overlaps $cell_box $macro_box [expr {$legal ? $halo : -2.0}]]
    }
}
set what [expr {$legal ? "no cell within the macro halos" : "no cell centre deep on a macro"}]
check [expr {$intruders == 0}] "$what ($intruders found)"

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
    set box [$bterm getBBox]
    if {![near [dbu [$box yMax]] $die_height]} {
        incr wrong_side
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $pin_layer} {
                incr wrong_layer
            }
        }
    }
    dict set positions [$bterm getName] [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}]
}
check [expr {[dict size $positions] > 0 && $wrong_side == 0}] "[dict size $positions] signal pins on the north edge ($wrong_side elsewhere)"
check [expr {$wrong_layer == 0}] "signal pins on $pin_layer ($wrong_layer shapes elsewhere)"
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
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        check [expr {[lsort -unique $layers] eq [list [setting PDN_PIN_LAYER M6]]}] "[$bterm getName] pins on [lsort -unique $layers]"
    }
}

# ROUTING LAYERS
# The flow's layer range is the specification's, and nothing is drawn above it.
set handle [open signoff/$env(DESIGN).limits.toml]
set limits [read $handle]
close $handle
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set max_layer [setting MAX_ROUTING_LAYER]
check [expr {$max_layer eq $top_layer}] "routing stops at $max_layer (specification: $top_layer)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
check [expr {$above == 0}] "no wire above $top_layer ($above found)"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI and QN to its
# scan_out pin. Chains are balanced, hold every scan flop once, and no
# synchronizer flop.
set chains [setting SCAN_CHAINS 4]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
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
set lengths {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"] && $length <= $scan_flops} {
        set next "NULL"
        foreach term [buffered_loads $net] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set last [$term getInst]
                set next [[$last findITerm QN] getNet]
                break
            }
        }
        set net $next
        incr length
    }
    set ended [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    check $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    lappend lengths $length
    incr seen $length
    if {$last ne ""} {
        set top [lindex [split [$last getName] /] 0]
        check [expr {[lsearch -exact [kept_module_instances $env(RESULTS)/1_synth.v $env(SCAN_EXCLUDE_MODULES)] $top] < 0}] \
            "chain $chain ends on [$last getName], not a synchronizer"
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$longest - $shortest <= 1}] "chains balanced: $lengths"
check [expr {$seen == $scan_flops}] "chains hold all $scan_flops scan flops ($seen)"

puts "$failures failed"
exit [expr {$failures > 0}]
