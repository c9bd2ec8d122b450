if {![info exists env(CHECK_SOURCE)]} {
    puts "FAIL buffer classes: CHECK_SOURCE names no database"
    exit 1
}
if {[catch {read_db $env(CHECK_SOURCE)} message]} {
    puts "FAIL buffer classes: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "FAIL buffer classes: $env(CHECK_SOURCE) holds no block"
    exit 1
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Without Liberty the function comes from the ASAP7 cell name. Hold cells
# (HB*) are buffers with a slow output stage.
proc is_buffer {master} {
    return [regexp {^(BUF|HB)[0-9x]} [$master getName]]
}

# The kit's delay cells are meant for hold alone. Each class counts those
# among its buffers, and any outside the hold classes is named.
proc is_delay_cell {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}
set delay_outside_hold {}
proc count_in {class inst} {
    global count area delay
    incr count($class)
    set area($class) [expr {$area($class) + [cell_area $inst]}]
    if {![info exists delay($class)]} {
        set delay($class) 0
    }
    if {[is_delay_cell $inst]} {
        incr delay($class)
        if {![string match hold_* $class]} {
            lappend ::delay_outside_hold "[$inst getName] ([[$inst getMaster] getName], $class)"
        }
    }
}

# Leading letters and underscores of an instance name, so load_slew13213
# gives load_slew and clkbuf_1_0_0_clock_root gives clkbuf.
proc name_prefix {name} {
    if {[string index $name 0] eq "_"} {
        return (unnamed)
    }
    regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix
    return $prefix
}

# NAME GROUPS
# The repair steps name their instances by reason. Synthesis leaves unnamed
# cells and hierarchical names, which hold a dot or a slash.
set groups {
    design {load_slew* max_length* max_cap* max_fanout* wire[0-9]*}
    setup {rebuffer* split* clone*}
    hold {hold[0-9]*}
    port {input[0-9]* output[0-9]*}
    clock {clkbuf* cts* clock_*}
    scan_enable {scan_en_buffer*}
    spare {spare_*}
    synthesis {_* *.* */*}
}

proc name_group {name} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# BLOCKS
# Partitions at the top and SRAMs in the engine are both hard blocks.
set block_boxes {}
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match fakeram* [$master getName]]} {
        set kind sram
    } else {
        regsub {^npc_} [$master getName] {} kind
    }
    set block_kind($inst) $kind
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set own [expr {"engine" in $kinds ? "top" : "logic"}]

# INSTANCES BY NAME AND KIND
set prefix_count [dict create]
set prefix_buffers [dict create]
set prefix_group [dict create]
set unclassified {}
set members [dict create design {} setup {} hold {} spare {} port {} clock {} scan_enable {} synthesis {}]
set logic 0
set logic_area 0.0
set sequential 0
set ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [$inst getName]
    set prefix [name_prefix $name]
    set group [name_group $name]
    dict incr prefix_count $prefix
    dict set prefix_group $prefix $group
    set buffer [is_buffer $master]
    if {$buffer} {
        dict incr prefix_buffers $prefix
        set pass_through($inst) 1
    }
    if {$group in {design setup hold spare}} {
        dict lappend members $group $inst
    } elseif {$buffer && $group in {port clock scan_enable synthesis}} {
        dict lappend members $group $inst
    } elseif {$buffer} {
        lappend unclassified "$name (unknown name prefix $prefix)"
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        incr ties
        set tie_area [expr {$tie_area + [cell_area $inst]}]
    } else {
        incr logic
        set logic_area [expr {$logic_area + [cell_area $inst]}]
        if {[$master isSequential]} {
            incr sequential
        }
    }
}

# Repair inverters (rebuffer pairs) are counted with their step but, like
# every cell that is not a buffer, end a walk along a net.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc buffer_net {inst direction} {
    set iterm [lindex [signal_iterms $inst $direction] 0]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

# REPEATER TREES
# A tree joins the nets on either side of every buffer, from the first
# driver that is not a buffer to the loads that are not buffers.
proc tree_root {net} {
    global parent
    while {$parent($net) ne $net} {
        set parent($net) $parent($parent($net))
        set net $parent($net)
    }
    return $net
}

foreach net [$block getNets] {
    set parent($net) $net
}
foreach inst [array names pass_through] {
    set input [buffer_net $inst INPUT]
    set output [buffer_net $inst OUTPUT]
    if {$input ne "" && $output ne ""} {
        set a [tree_root $input]
        set b [tree_root $output]
        if {$a ne $b} {
            set parent($a) $b
        }
    }
}
foreach net [$block getNets] {
    lappend tree_nets([tree_root $net]) $net
}

proc pin_xy {iterm} {
    set location [$iterm getAvgXY]
    if {[lindex $location 0]} {
        return [lrange $location 1 2]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc over_block {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        foreach block_box $::block_boxes {
            lassign $block_box x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                return 1
            }
        }
    }
    return 0
}

# Driver, block contact and span of one tree, worked out once per tree.
# The span is the longest distance from the driver to a load.
proc tree_facts {root} {
    global tree_nets pass_through tree_facts
    if {[info exists tree_facts($root)]} {
        return $tree_facts($root)
    }
    set driver ""
    set loads {}
    set on_block 0
    foreach net $tree_nets($root) {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists pass_through($inst)]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set on_block 1
            }
            switch [$iterm getIoType] {
                OUTPUT { set driver [pin_xy $iterm] }
                INPUT { lappend loads [pin_xy $iterm] }
            }
        }
        foreach bterm [$net getBTerms] {
            switch [$bterm getIoType] {
                INPUT { set driver [port_xy $bterm] }
                OUTPUT { lappend loads [port_xy $bterm] }
            }
        }
    }
    if {!$on_block} {
        foreach net $tree_nets($root) {
            if {[over_block $net]} {
                set on_block 1
                break
            }
        }
    }
    set span -1
    if {$driver ne "" && [llength $loads] > 0} {
        lassign $driver x0 y0
        foreach load $loads {
            lassign $load x y
            set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
        }
        set span [microns $span]
    }
    set tree_facts($root) [list $on_block $span]
    return $tree_facts($root)
}

# DESIGN REPAIR BY CAUSE
# A tree with a block pin or with wire over a block counts as buffered
# against crosstalk. Of the rest, a tree whose driver lies more than
# long_wire_um from a load counts as a long wire. On the 1.0 top these
# buffers sit a median 20 um and 99% within 61 um from the pin that drives
# them, so a 100 um tree needs a repeater for distance whatever its load.
set long_wire_um 100.0
if {[info exists env(LONG_WIRE_UM)]} {
    set long_wire_um $env(LONG_WIRE_UM)
}
foreach class {design_block_edge design_long_wire design_slew_cap setup} {
    set count($class) 0
    set area($class) 0.0
}
set spacings {}
foreach inst [dict get $members design] {
    set input [buffer_net $inst INPUT]
    if {$input eq ""} {
        lappend unclassified "[$inst getName] (no input net)"
        continue
    }
    lassign [tree_facts [tree_root $input]] on_block span
    if {$span < 0} {
        lappend unclassified "[$inst getName] (tree without driver or load)"
        continue
    }
    if {$on_block} {
        set class design_block_edge
    } elseif {$span > $long_wire_um} {
        set class design_long_wire
    } else {
        set class design_slew_cap
    }
    count_in $class $inst

    foreach iterm [$input getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [pin_xy $iterm] x0 y0
            lassign [pin_xy [lindex [signal_iterms $inst INPUT] 0]] x y
            lappend spacings [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
        }
    }
}

foreach inst [dict get $members setup] {
    count_in setup $inst
}

# HOLD BUFFERS BY PATH
# Back through buffers to the first other driver, forward through buffers
# to the loads that the hold buffer delays.
proc first_driver {net} {
    global pass_through first_driver
    if {[info exists first_driver($net)]} {
        return $first_driver($net)
    }
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set inst [$iterm getInst]
            if {[info exists pass_through($inst)]} {
                set input [buffer_net $inst INPUT]
                set driver [expr {$input eq "" ? "" : [first_driver $input]}]
            } else {
                set driver [list pin $iterm]
            }
        }
    }
    set first_driver($net) $driver
    return $driver
}

proc end_loads {net} {
    global pass_through
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[info exists pass_through($inst)]} {
            set output [buffer_net $inst OUTPUT]
            if {$output ne ""} {
                lappend loads {*}[end_loads $output]
            }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    return $loads
}

proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    return [$iterm getNet]
}

proc hold_class {driver loads} {
    global block_kind own
    lassign $driver driver_type driver_object
    if {$driver_type eq "port"} {
        return hold_input
    }
    set driver_inst [$driver_object getInst]
    set driver_kind ""
    if {[info exists block_kind($driver_inst)]} {
        set driver_kind $block_kind($driver_inst)
    }
    set load_kind ""
    set to_port 0
    set scan_hops 0
    set cross_leaf 0
    foreach load $loads {
        lassign $load load_type load_object
        if {$load_type eq "port"} {
            set to_port 1
            continue
        }
        set load_inst [$load_object getInst]
        if {[info exists block_kind($load_inst)]} {
            set load_kind $block_kind($load_inst)
        } elseif {[[$load_object getMTerm] getName] eq "SI" && [[$load_inst getMaster] isSequential]} {
            incr scan_hops
            if {[clock_net $load_inst] ne [clock_net $driver_inst]} {
                set cross_leaf 1
            }
        }
    }
    if {$driver_kind ne "" && $load_kind ne ""} {
        return hold_${driver_kind}_to_$load_kind
    }
    if {$driver_kind ne ""} {
        return hold_${driver_kind}_to_$own
    }
    if {$load_kind ne ""} {
        return hold_${own}_to_$load_kind
    }
    if {$to_port} {
        return hold_output
    }
    if {$scan_hops == [llength $loads] && [[$driver_inst getMaster] isSequential]
            && [[$driver_object getMTerm] getName] in {Q QN}} {
        return [expr {$cross_leaf ? "hold_scan_across_leaves" : "hold_scan_within_leaf"}]
    }
    return hold_inside_$own
}

set hold_classes {hold_scan_across_leaves hold_scan_within_leaf hold_input}
foreach kind $kinds {
    lappend hold_classes hold_${kind}_to_$own hold_${own}_to_$kind hold_${kind}_to_$kind
}
lappend hold_classes hold_output hold_inside_$own
foreach class $hold_classes {
    set count($class) 0
    set area($class) 0.0
}
foreach inst [dict get $members hold] {
    set input [buffer_net $inst INPUT]
    set output [buffer_net $inst OUTPUT]
    if {$input eq "" || $output eq ""} {
        lappend unclassified "[$inst getName] (hold cell not in a net)"
        continue
    }
    set driver [first_driver $input]
    set loads [end_loads $output]
    if {$driver eq "" || [llength $loads] == 0} {
        lappend unclassified "[$inst getName] (no driver or no load)"
        continue
    }
    set class [hold_class $driver $loads]
    if {![info exists count($class)]} {
        set count($class) 0
        set area($class) 0.0
        lappend hold_classes $class
    }
    count_in $class $inst
    foreach load $loads {
        set endpoints($class,[lindex $load 1]) 1
    }
}
foreach class $hold_classes {
    set endpoint_count($class) [llength [array names endpoints $class,*]]
}

# TOTALS
proc group_total {group} {
    set total 0.0
    set delays 0
    set instances [dict get $::members $group]
    foreach inst $instances {
        set total [expr {$total + [cell_area $inst]}]
        if {[is_delay_cell $inst]} {
            incr delays
            if {$group ni {design setup hold}} {
                lappend ::delay_outside_hold "[$inst getName] ([[$inst getMaster] getName], $group)"
            }
        }
    }
    return [list [llength $instances] $total $delays]
}
foreach group {design setup hold port clock scan_enable spare synthesis} {
    lassign [group_total $group] count(total_$group) area(total_$group) delay(total_$group)
}
set count(total_repair) 0
set area(total_repair) 0.0
set delay(total_repair) 0
foreach group {design setup hold port} {
    incr count(total_repair) $count(total_$group)
    set area(total_repair) [expr {$area(total_repair) + $area(total_$group)}]
    incr delay(total_repair) $delay(total_$group)
}
set count(total_logic) $logic
set area(total_logic) $logic_area
set count(total_ties) $ties
set area(total_ties) $tie_area

# REPORT
set spacings [lsort -real $spacings]
set spacing_count [llength $spacings]
proc quantile {fraction} {
    return [lindex $::spacings [expr {int($fraction * ($::spacing_count - 1))}]]
}
puts "Buffer classes of [$block getName] in $env(CHECK_SOURCE)"
puts "The classes are drawn by rule from the finished layout. They are not the reasons that the repair steps gave."
puts [format "Long wire: a repeater tree that spans more than %.0f um from its driver to a load." $long_wire_um]
puts "The repair total adds the design, setup, hold and port buffers."
if {$spacing_count > 0} {
    puts [format "Spacing of design-repair buffers from their drivers: median %.1f um, 90%% %.1f um, 99%% %.1f um, most %.1f um" \
        [quantile 0.5] [quantile 0.9] [quantile 0.99] [quantile 1.0]]
} else {
    puts "No design-repair buffers."
}
puts ""

puts [format "%-28s %10s %10s  %s" "Name prefix" Instances Buffers Group]
foreach prefix [lsort [dict keys $prefix_count]] {
    set buffers [expr {[dict exists $prefix_buffers $prefix] ? [dict get $prefix_buffers $prefix] : 0}]
    set group [dict get $prefix_group $prefix]
    if {$group eq ""} {
        set group [expr {$buffers > 0 ? "none" : "logic"}]
    }
    puts [format "%-28s %10d %10d  %s" $prefix [dict get $prefix_count $prefix] $buffers $group]
}
puts ""

set rows [list {*}{design_block_edge design_long_wire design_slew_cap setup} {*}$hold_classes \
    total_design total_setup total_hold total_port total_repair total_clock total_scan_enable \
    total_spare total_synthesis total_ties total_logic]
puts [format "%-28s %10s %14s %10s %12s" Class Count "Area (um2)" Endpoints "Delay cells"]
foreach row $rows {
    set loads [expr {[info exists endpoint_count($row)] ? $endpoint_count($row) : ""}]
    set delays [expr {[info exists delay($row)] ? $delay($row) : 0}]
    if {$row in {total_logic total_ties}} {
        set delays ""
    }
    puts [format "%-28s %10d %14.3f %10s %12s" $row $count($row) $area($row) $loads $delays]
}
puts ""

foreach row $rows {
    set tag [expr {[string match total_* $row] ? "TOTAL" : "CLASS"}]
    regsub {^total_} $row {} name
    puts [format "%s %s %d %.3f" $tag $name $count($row) $area($row)]
}
foreach class $hold_classes {
    puts "ENDPOINTS $class $endpoint_count($class)"
}
puts "SEQUENTIAL $sequential"
puts "DELAY_OUTSIDE_HOLD [llength $delay_outside_hold]"
foreach item [lrange $delay_outside_hold 0 9] {
    puts "  delay cell outside the hold classes: $item"
}
puts [format "LONG_WIRE_UM %.1f" $long_wire_um]

if {[llength $unclassified] > 0} {
    puts "FAIL buffer classes: [llength $unclassified] repair or hold buffers fall into no class, such as"
    foreach item [lrange $unclassified 0 19] {
        puts "  $item"
    }
    exit 1
}
puts "UNCLASSIFIED 0"
