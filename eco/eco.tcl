source flow/common.tcl
set clock_tree_built 1
set start [setting ECO_START 11_final]
set kit_update $env(KIT_UPDATE_DIR)
load_checkpoint $start {ss ff}
set block [ord::get_db_block]
set db [ord::get_db]

# UPDATED KIT
# Every step from here on times with the raised capacitance and keeps to the
# banned list as well as the flow's own.
source $kit_update/setRC.tcl
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
set rules $kit_update/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

set handle [open $kit_update/dont_use.txt]
set banned_patterns [split [string trim [read $handle]] \n]
close $handle
set_dont_use [concat $env(DONT_USE_CELLS) $banned_patterns]
set_layer_range

set replacement {}
set kind_of {}
set handle [open $kit_update/banned_cells.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] cell kind flavour family target
    dict set replacement $cell $target
    dict set kind_of $cell $kind
}
close $handle

# START STATE
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc macro_places {} {
    set places {}
    foreach inst [block_macros] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc pin_shapes {} {
    set shapes {}
    foreach term [$::block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend shapes [$term getName] [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

set start_master {}
set start_place {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_macros [macro_places]
set start_pins [pin_shapes]
set start_die [[$block getDieArea] ll][[$block getDieArea] ur]
set start_count [dict size $start_master]

proc extract_and_report {name} {
    set spef $::results/$name.spef
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    report_timing_summary $name
}

# TIMING OF THE FROZEN LAYOUT
extract_and_report 12_eco_start

# ONE-FOR-ONE SWAPS
# A banned cell takes the LVT cell of the same name, or the next drive of its
# family, in place. Its nets are rerouted later, because the pins differ.
remove_fillers
set swapped {}
set swap_counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $replacement $name]} {
        $inst swapMaster [$db findMaster [dict get $replacement $name]]
        dict set swapped [$inst getName] [dict get $replacement $name]
        dict incr swap_counts [dict get $kind_of $name]
    }
}
puts "eco: [dict size $swapped] banned instances swapped ($swap_counts)"

# REPAIR
# Repair runs on global routes of the updated wires. It may size and buffer,
# but removes no start cell, so that the frozen netlist still pairs with it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin [setting ECO_SLEW_MARGIN 0] -cap_margin [setting ECO_CAP_MARGIN 0]
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN_PS 0] -skip_buffer_removal -skip_last_gasp \
    -sequence [setting ECO_SETUP_MOVES size,buffer,swap]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN_PS 0] -skip_last_gasp \
    -max_buffer_percent [setting ECO_MAX_CHANGE_PERCENT 5]

# LEGALIZE
# Cells that kept their master and place are locked, so that only swapped,
# resized and new cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[[$inst getMaster] getName] eq [dict get $start_master $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
# A swap is free. Anything else that differs from the start counts, and the
# sum must stay under the limit.
set added 0
set resized 0
set removed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_filler $inst]} {
        continue
    }
    if {![dict exists $start_master $name]} {
        incr added
        lappend touched $inst
        continue
    }
    set expected [dict get $start_master $name]
    if {[dict exists $swapped $name]} {
        set expected [dict get $swapped $name]
    }
    if {$master ne $expected} {
        incr resized
    }
    if {$master ne [dict get $start_master $name]
            || [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
        lappend touched $inst
    }
}
dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set changed [expr {$added + $resized + $removed}]
set share [expr {100.0 * $changed / $start_count}]
set limit [setting ECO_MAX_CHANGE_PERCENT 5]
puts [format "eco: %d of %d instances changed beyond the swaps (%.2f%%, limit %s%%): %d added, %d resized, %d removed" \
    $changed $start_count $share $limit $added $resized $removed]

# REROUTE
# Every net on a changed or moved cell loses its wires, and the router takes
# it up again from its new guide.
set nets {}
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/12_eco_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6] \
    -verbose 1

# FILL
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# FROZEN PARTS
set faults {}
if {[macro_places] ne $start_macros} {
    lappend faults "a macro or partition moved"
}
if {[pin_shapes] ne $start_pins} {
    lappend faults "a pin changed"
}
if {"[[$block getDieArea] ll][[$block getDieArea] ur]" ne $start_die} {
    lappend faults "the die changed"
}
set left 0
foreach inst [$block getInsts] {
    if {[dict exists $replacement [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    lappend faults "$left banned instances left"
}
if {$share >= $limit} {
    lappend faults "[format %.2f $share]% of instances changed"
}

set report [open $reports/12_eco_changes.rpt w]
puts $report "start          $start"
puts $report "instances      $start_count"
puts $report "swapped        [dict size $swapped] ($swap_counts)"
puts $report "added          $added"
puts $report "resized        $resized"
puts $report "removed        $removed"
puts $report "changed        [format %.2f $share]% (limit $limit%)"
puts $report "nets rerouted  [dict size $nets]"
puts $report "banned left    $left"
puts $report "antenna nets   [check_antennas -report_file $reports/12_eco_antennas.rpt]"
puts $report "faults         [expr {[llength $faults] ? [join $faults {; }] : "none"}]"
close $report

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
save_checkpoint 12_eco -def -verilog
extract_and_report 12_eco
report_clock_tree 12_eco
report_design_size 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_drv.rpt

if {[llength $faults]} {
    puts "eco: FAILED, [join $faults {; }]"
    exit 1
}
