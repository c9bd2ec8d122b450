source flow/common.tcl
source $env(ECO_HOOKS)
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

proc extract_and_report {name} {
    set spef $::results/$name.spef
    extract_for_spef $::rules
    write_spef $spef
    read_spef $spef
    report_timing_summary $name
}

# FROZEN LAYOUT ON THE UPDATED WIRES
extract_and_report 12_eco_start

set start_master {}
set start_place {}
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ONE-FOR-ONE SWAPS
# A banned cell takes the LVT cell of the same name, or the next drive of its
# family, in place. Its nets are rerouted later, because the pins differ.
remove_fillers
global_route -start_incremental
set swap_counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $replacement $name]} {
        # A held port buffer takes its swap too, and stays held.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster [dict get $replacement $name]]
        $inst setDoNotTouch $held
        dict incr swap_counts "[dict get $kind_of $name] $name"
    }
}
set swapped [tcl::mathop::+ 0 {*}[dict values $swap_counts]]
puts "eco: $swapped banned instances swapped"
dict for {key count} $swap_counts {
    puts "eco:   $key $count"
}

# REPAIR
# The swaps change no net, so the frozen wires' extraction still covers
# every net. Repair runs on global routes only where that timing misses a
# margin or a limit. At the top the estimates of global routing are
# pessimistic where the layers are full, and repair on them changed about
# 1,100 cells that extraction shows within every limit.
set setup_margin [setting ECO_SETUP_MARGIN_PS 0]
set hold_margin [setting ECO_HOLD_MARGIN_PS 0]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits_missed [expr {[string trim $limits] ne ""}]
set setup_missed [expr {[sta::worst_slack_cmd max] * 1e12 < $setup_margin}]
set hold_missed [expr {[sta::worst_slack_cmd min] * 1e12 < $hold_margin}]
puts [format "eco: after the swaps setup %.1f ps, hold %.1f ps, limits %s" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {$limits_missed ? "missed" : "met"}]]
if {$limits_missed || $setup_missed || $hold_missed} {
    estimate_parasitics -global_routing
}
if {$limits_missed} {
    repair_design -slew_margin [setting ECO_SLEW_MARGIN 0] -cap_margin [setting ECO_CAP_MARGIN 0]
}
if {$setup_missed} {
    eco_repair_setup $setup_margin
}
if {$hold_missed} {
    eco_repair_hold $hold_margin
}

# INPUT HOLD
# Port budgets count from the mean clock arrival of the registers. The
# top's own timing takes that mean over the top's registers alone, because
# the engines are macros here. Over the flat cluster the engines' registers
# move it earlier at the fast corner, so the inputs have less hold there,
# and the flat check missed it by 2.1 ps after the swaps. Only the inputs
# short of hold against a reference moved by that offset are repaired, to
# no margin, and the budgets are then put back as the constraints give them.
set input_hold_shift [setting ECO_INPUT_HOLD_SHIFT_PS 0]
if {$input_hold_shift > 0} {
    set input_ports [get_ports [setting ECO_INPUT_HOLD_PORTS]]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_shift}] $input_ports
    puts [format "eco: inputs with the flat offset, hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {[sta::worst_slack_cmd min] < 0} {
        if {!($limits_missed || $setup_missed || $hold_missed)} {
            estimate_parasitics -global_routing
        }
        eco_repair_hold 0
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 $input_ports
}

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

# REROUTE
# The incremental global route takes up every net whose pins changed or
# moved and takes off the parts of its wires that no longer reach them, and
# the router mends those nets from what is left. Destroying their whole
# wires instead routed 26,000 nets of the top afresh and left two rings of
# wire.
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name]
            && [[$inst getMaster] getName] eq [dict get $start_master $name]
            && [list {*}[$inst getLocation] [$inst getOrient]] eq [dict get $start_place $name]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] 1
        }
    }
}
puts "eco: [dict size $nets] nets on changed cells"
global_route -end_incremental
detailed_route -output_drc $reports/12_eco_drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6] \
    -verbose 1

# REPAIR ON EXTRACTED WIRES
# The rerouted nets take new paths, and at the top some of them detour
# round crowded rows. Where the extracted wires miss a margin or a limit,
# the changed layout is repaired and rerouted once more.
extract_for_timing $rules
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "eco: rerouted setup %.1f ps, hold %.1f ps, limits %s" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[string trim $limits] ne "" ? "missed" : "met"}]]
if {[string trim $limits] ne "" || [sta::worst_slack_cmd max] * 1e12 < $setup_margin
        || [sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
    eco_repair_routed $setup_margin $hold_margin $rules \
        [setting MIN_ROUTING_LAYER M2] [setting MAX_ROUTING_LAYER M6]
}

# FILL
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# CHECKS
# A ring of wire that the router leaves on a mended net is opened.
lassign [check_routed_design $reports/12_eco_drc.rpt] markers faults
if {$faults > 0} {
    eco_open_rings
    lassign [check_routed_design $reports/12_eco_drc.rpt] markers faults
}

# A call of the router can end with a few violations that a further call,
# going on from the same wires, clears. The top's ECO ended with 15.
for {set call 0} {$call < 3 && $markers > 0} {incr call} {
    detailed_route -output_drc $reports/12_eco_drc.rpt \
        -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6] \
        -verbose 1
    lassign [check_routed_design $reports/12_eco_drc.rpt] markers faults
}
set report [open $reports/12_eco_checks.rpt w]
puts $report "router violations  $markers"
puts $report "wiring faults      $faults"
puts $report "antenna nets       [check_antennas -report_file $reports/12_eco_antennas.rpt]"
puts $report "nets on changes    [dict size $nets]"
close $report

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
save_checkpoint 12_eco -def -verilog
extract_and_report 12_eco
report_clock_tree 12_eco
report_design_size 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_drv.rpt

if {$markers > 0 || $faults > 0} {
    puts "eco: FAILED, $markers router violations and $faults wiring faults left"
    exit 1
}
