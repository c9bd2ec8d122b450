set top $env(FLAT_TOP)
set block_module $env(FLAT_BLOCK)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_file $env(FLAT_REPORT)

# DESIGN
# The block's own timing view is left out, so that its netlist links in
# place of the abstract.
foreach lib $env(FLAT_LIBS) {
    if {![string match ${block_module}_* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_verilog $env(FLAT_BLOCK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $top

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block_module} {
        lappend copies [get_full_name $cell]
    }
}
if {[llength $copies] == 0} {
    error "no instance of $block_module in $top"
}

# PARASITICS
# Each copy takes the block's SPEF under its own path. The files are read
# again after the constraints, since a load that the SDC sets is timed
# wrongly until they are.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $::copies {
        read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
    }
}

set ::clock_tree_built 1
read_parasitics
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# SLACK
set report [open $report_file w]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [llength [sta::endpoints]]
puts $report [format "RESULT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f copies %d endpoints %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $copies] $endpoints]

# TOP ENDPOINTS
# Worst hold at the top's own registers, which against the top's timing
# alone gives the offset that the top's hold repair margin must cover. Pin
# slacks come in the constraints' time unit.
set top_hold 1e30
set top_hold_pin ""
foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $copies [lindex [split [get_full_name $pin] /] 0]] >= 0} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $top_hold} {
        set top_hold $slack
        set top_hold_pin [get_full_name $pin]
    }
}
puts $report [format "TOP_HOLD %s %s hold_wns %.1f at %s" $mode $corner $top_hold $top_hold_pin]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file

# CLOCK ARRIVALS
# Latest and earliest arrival of the rising edge at every flop's clock pin
# on clk, the engines' included. The pclk registers are left out, because
# pclk is asynchronous to clk and its tree is balanced on its own. Clock
# gates and macros are no registers here.
if {[info exists env(FLAT_ARRIVALS)] && $env(FLAT_ARRIVALS) ne ""} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
    set handle [open $env(FLAT_ARRIVALS) w]
    if {[llength $arrivals] == 0} {
        puts $handle "ARRIVALS none"
    } else {
        set late [lsort -real -index 0 $arrivals]
        set early [lsort -real -index 1 $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + [lindex $arrival 0]}]
        }
        puts $handle [format "ARRIVALS registers %d latest %.1f earliest %.1f mean %.1f latest_min %.1f spread %.1f latest_pin %s earliest_pin %s" \
            [llength $arrivals] [lindex $late end 0] [lindex $early 0 1] [expr {$sum / [llength $arrivals]}] \
            [lindex $late 0 0] [expr {[lindex $late end 0] - [lindex $late 0 0]}] [lindex $late end 2] [lindex $early 0 2]]
        foreach arrival [lrange [lreverse $late] 0 9] {
            puts $handle [format "last %.1f %s" [lindex $arrival 0] [lindex $arrival 2]]
        }
        foreach arrival [lrange $late 0 9] {
            puts $handle [format "first %.1f %s" [lindex $arrival 0] [lindex $arrival 2]]
        }
    }
    close $handle
}

# PORT REGISTERS
# Clock arrival at the registers behind each clk interface, which the
# neighbours' own port registers are balanced to. Only registers count:
# a path that reaches a port straight from another port is left out.
set clock_pin_of {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set handle [open $report_file a]
foreach {interface pattern} {header_in header_in_* header_out header_out_* lookup lookup_* refill refill_*} {
    set registers {}
    foreach port [get_ports $pattern -filter "direction == input"] {
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pin_of $cell]} {
                dict set registers $cell 1
            }
        }
    }
    foreach port [get_ports $pattern -filter "direction == output"] {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pin_of $cell]} {
                dict set registers $cell 1
            }
        }
    }
    if {[dict size $registers] == 0} {
        puts $handle "PORT_ARRIVALS $interface registers 0"
        continue
    }
    set earliest 1e30
    set latest -1e30
    set sum 0.0
    foreach cell [dict keys $registers] {
        set pin [dict get $clock_pin_of $cell]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + $late}]
    }
    puts $handle [format "PORT_ARRIVALS %s registers %d earliest %.1f mean %.1f latest %.1f" \
        $interface [dict size $registers] $earliest [expr {$sum / [dict size $registers]}] $latest]
}
close $handle
