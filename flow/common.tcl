set results $env(RESULTS)
set reports $env(REPORTS)
file mkdir $results $reports

# Steps that go beyond OpenROAD's own commands come from the tool's hooks.
if {[info exists env(LAYOUT_HOOKS)]} {
    source $env(LAYOUT_HOOKS)
}

# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc corner_libs {corner} {
    return $::env(LIB_FILES_[string toupper $corner])
}

# VIEWS
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# With several corners each gets its own scene, so that repair and reports
# see setup at the slow corner and hold at the fast one in one session.
proc read_timing_views {{corners ss}} {
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Clock wires are estimated on the layer that carries the tree, since the
# platform's clock value is far more resistive than M5.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
}

# CONSTRAINTS
# Before the clock tree the clock is ideal, with the insertion budget as its
# latency, so that macros and registers see it alike.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FUNC)
    }
    read_sdc $sdc
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        foreach clock [all_clocks] {
            set_clock_latency [expr {[setting CLOCK_LATENCY_PS 0] * 1.0}] $clock
        }
    }
}

# INPUT HOLD
# Port budgets count from the mean clock arrival of the registers. At the
# top the engines are macros, so the mean is over the top's own registers,
# while over the flat cluster the engines' registers move it earlier at the
# fast corner, and the inputs have less hold there. Repair then runs with
# the inputs' hold budget shifted by the offset, and the budgets are put
# back as the constraints give them before the database is written.
proc shift_input_hold {} {
    set shift [setting INPUT_HOLD_SHIFT_PS 0]
    if {$shift > 0} {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$shift}] [get_ports [setting INPUT_HOLD_PORTS]]
    }
}

proc restore_input_hold {} {
    if {[setting INPUT_HOLD_SHIFT_PS 0] > 0} {
        set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports [setting INPUT_HOLD_PORTS]]
    }
}

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so the timer gives its
# tree no slew, and repair after global routing shrank its buffers until
# 37 SE pins hung on one BUFx2 at 0.336 ns. From global routing on, repair
# leaves every buffer between the port and the SE pins as it is.
proc scan_enable_buffers {} {
    set port [[ord::get_db_block] findBTerm scan_en]
    if {$port eq "NULL"} {
        return {}
    }
    set buffers {}
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set output [$inst findITerm Y]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $output eq "NULL"
                    || [$output getNet] eq "NULL" || [llength [$inst getITerms]] > 4} {
                continue
            }
            lappend buffers $inst
            lappend nets [$output getNet]
        }
    }
    return $buffers
}

proc keep_scan_enable {keep} {
    foreach inst [scan_enable_buffers] {
        $inst setDoNotTouch $keep
    }
}

# The timer also gives no slew to a net held by case analysis, so where
# REPAIR_SCAN_ENABLE is set, design repair lifts the case analysis on
# scan_en and repairs its tree like any other net. At the top, an inverter
# put on the tree at the clock tree step drove eleven loads at 0.326 ns,
# over the 0.32 ns limit, and the flow's own checks could not see it.
proc time_scan_enable {timed} {
    set port [get_ports -quiet scan_en]
    if {[llength $port] == 0} {
        return
    }
    if {$timed} {
        unset_case_analysis $port
    } else {
        set_case_analysis 0 $port
    }
}

# DESIGN REPAIR
# Slew and capacitance keep a margin against the kit update's heavier wires.
# Where a level turns the router's edge buffering against crosstalk off, it
# stays on for the nets at the engine pins that EDGE_BUFFERED_PINS names,
# whose repeaters the update's ECO swaps to win back setup. A first repair
# then sees only those nets, as every other net is held, and a second one
# sees all nets without edge buffering.
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4
        && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

proc repeater_tree {net} {
    set nets [list $net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets {*}[repeater_tree [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

proc tree_root {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [is_repeater $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
            return [tree_root [[$inst findITerm A] getNet]]
        }
    }
    return $net
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc edge_buffered_nets {patterns} {
    set nets [dict create]
    foreach inst [block_macros] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![matches_any [[$term getMTerm] getName] $patterns]} {
                continue
            }
            foreach tree_net [repeater_tree [tree_root $net]] {
                dict set nets [$tree_net getName] $tree_net
            }
        }
    }
    return $nets
}

proc repair_nets {} {
    set scan_enable_timed [setting REPAIR_SCAN_ENABLE 0]
    if {$scan_enable_timed} {
        time_scan_enable 1
    }
    repair_nets_timed
    if {$scan_enable_timed} {
        time_scan_enable 0
    }
}

proc repair_nets_timed {} {
    set margin [setting REPAIR_LIMIT_MARGIN_PCT 0]
    if {[setting EDGE_BUFFERING 1]} {
        repair_design -slew_margin $margin -cap_margin $margin
        return
    }
    set kept [edge_buffered_nets [setting EDGE_BUFFERED_PINS]]
    puts "design repair: [dict size $kept] nets keep edge buffering"
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $kept [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    crosstalk_buffering 1
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    crosstalk_buffering 0
    repair_design -slew_margin $margin -cap_margin $margin
}

# CHECKPOINTS
proc load_checkpoint {name {corners ss}} {
    read_timing_views $corners
    read_db $::results/$name.odb
    read_constraints
    set_wire_values
}

proc save_checkpoint {name args} {
    write_db $::results/$name.odb
    if {"-def" in $args} {
        write_def $::results/$name.def
    }
    if {"-verilog" in $args} {
        write_verilog $::results/$name.v
    }
}

# REPORTS
proc report_timing_summary {stage} {
    set file $::reports/${stage}_timing.rpt
    set handle [open $file w]
    foreach scene [sta::scenes] {
        puts $handle [format "%-8s setup %7.1f ps  hold %7.1f ps" [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    close $handle
    report_wns >> $file
    report_tns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    puts "$stage: WNS [format %.1f [sta::worst_slack_cmd max]] ps, TNS [format %.1f [sta::total_negative_slack_cmd max]] ps,\
 hold [format %.1f [sta::worst_slack_cmd min]] ps"
}

# Latency and skew of the tree, and the arrival at every macro clock pin.
proc report_clock_tree {stage} {
    set file $::reports/${stage}_clock.rpt
    report_clock_latency -digits 1 > $file
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    set handle [open $file a]
    foreach scene [sta::scenes] {
        foreach inst [block_macros] {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 1 $pin]
                    puts $handle "[$scene name] [get_full_name $pin]: [string trim $text]"
                }
            }
        }
    }
    close $handle
}

proc report_design_size {stage} {
    set file $::reports/${stage}_area.rpt
    report_design_area > $file
    report_cell_usage >> $file
}

# SYNCHRONIZERS
# Instances of the modules that synthesis keeps whole, read from its netlist.
proc kept_module_instances {netlist modules} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set found {}
    foreach module $modules {
        foreach {line name} [regexp -all -inline -line "^\\s*${module}\\S*\\s+(\\S+)\\s*\\(" $text] {
            lappend found [string trimleft $name \\]
        }
    }
    return $found
}

# FLOORPLAN HELPERS
proc load_netlist {netlist} {
    read_physical_views
    read_timing_views ss
    read_verilog $netlist
    link_design $::env(DESIGN)
    read_constraints
    set_wire_values
}

proc make_routing_tracks {} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

proc set_layer_range {} {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
        -clock [setting MIN_CLOCK_LAYER M4]-[setting MAX_ROUTING_LAYER M6]
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc macros_of {master_name} {
    set found {}
    foreach inst [block_macros] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [block_macros] {
        set master [$inst getMaster]
        set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
    return $area
}

# LAYOUT SETTINGS
# The kit's delay cells (HOLD_CELLS) stay barred with the rest of the xp
# pattern, and are freed only while hold is repaired, so that design repair
# and setup rebuffering never take one as a buffer. Hold repair would also
# resize buffers that other steps placed (port buffers above all) into
# delay cells, which then drive those steps' wires, so every buffer standing
# before hold repair is held untouched while it runs and hold gets buffers
# of its own.
proc apply_dont_use {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc hold_repair_begin {} {
    set cells [setting HOLD_CELLS]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    set ::held_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held_buffers $inst
        }
    }
    puts "hold repair: delay cells freed, [llength $::held_buffers] standing buffers held"
}

proc hold_repair_end {} {
    foreach inst $::held_buffers {
        $inst setDoNotTouch 0
    }
    set ::held_buffers {}
    set cells [setting HOLD_CELLS]
    if {$cells ne ""} {
        set_dont_use $cells
    }
}

proc with_hold_cells {script} {
    hold_repair_begin
    set code [catch {uplevel 1 $script} result options]
    hold_repair_end
    return -options $options $result
}

# Setup first, with the delay cells barred, then hold with them freed.
proc repair_setup_then_hold {} {
    set setup_margin [setting SETUP_MARGIN_PS 20]
    set hold_margin [setting HOLD_MARGIN_PS 15]
    repair_timing -setup -setup_margin $setup_margin
    with_hold_cells {
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    }
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc inside_macro {x y {margin 0.0}} {
    foreach inst [block_macros] {
        set box [$inst getBBox]
        if {$x > [dbu [$box xMin]] - $margin && $x < [dbu [$box xMax]] + $margin
            && $y > [dbu [$box yMin]] - $margin && $y < [dbu [$box yMax]] + $margin} {
            return 1
        }
    }
    return 0
}

proc instance_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}] \
        [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2.0}]]
}
