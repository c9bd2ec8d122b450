# CLOCK TREE
# Clock tree with a bound on skew and a slew aim at the register pins. The
# builder sizes its cells among every buffer of the libraries, whatever
# -buf_list says, so the caller bars the others while it runs.
proc build_clock_tree {max_skew max_slew buffers root_buffer} {
    set options [list -max_skew $max_skew]
    if {$max_slew ne ""} {
        lappend options -max_slew $max_slew
    }
    if {$buffers ne ""} {
        lappend options -buf_list $buffers
    }
    if {$root_buffer ne ""} {
        lappend options -root_buf $root_buffer
    }
    clock_tree_synthesis {*}$options
}

# EXTRACTION
# Parasitics for the timer from the routed wires. Without -for_timing an
# exact extraction reaches only write_spef, and the routed design is still
# timed with no wire load at all.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -exact -for_timing
}

# Parasitics with couplings, for write_spef.
proc extract_for_spef {rules} {
    extract_parasitics -ext_model_file $rules -exact
}

# ROUTED REPAIR AND CHECKS
# Setup and hold repair on extracted wires, routed and extracted anew after
# each round; a round that loses is taken back. Every net is priced exactly,
# where the repair would price most of them quickly. repair_routed_timing
# repairs setup, limits and hold in one call under one set of usable cells,
# so where hold has cells of its own (hold_begin and hold_end, commands of
# the caller that free and bar them) it runs twice: first setup and limits
# (-skip_hold), then hold between the two commands, with no design repair
# (-skip_design) and setup only by sizing.
proc repair_routed {setup_margin hold_margin rules bottom_layer top_layer {hold_begin ""} {hold_end ""}} {
    set common [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]]
    if {$hold_begin eq ""} {
        repair_routed_timing {*}$common
        return
    }
    repair_routed_timing {*}$common -skip_hold
    uplevel #0 $hold_begin
    set code [catch {repair_routed_timing {*}$common -skip_design -repair_args {-sequence size}} result options]
    uplevel #0 $hold_end
    return -options $options $result
}

# The router's checker on the routed design, and the wiring trace for opens
# and dead ends. Returns {markers faults}.
proc check_routed_design {report} {
    detailed_route -check_only -output_drc $report
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $handle
    }
    return [list $markers [check_wiring]]
}

# EDGE BUFFERING
# Design repair also buffers nets into or over hardened blocks for sharper
# edges against crosstalk, which no limit asks for. Off, only the limits of
# slew, capacitance and length are repaired. On restores the default.
proc crosstalk_buffering {on} {
    if {$on} {
        set_signoff_parts -reset
    } else {
        set_signoff_parts -noise_cures 0
    }
}
