# ECO REPAIR
# Setup repair on a frozen layout by sizing, buffering and swaps of like
# pins only. laypnr would otherwise move cells along late paths, take out
# buffers and change the clock tree to close near misses, and the frozen
# base allows none of these.
proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -sequence size,buffer,swap -skip_cell_moves \
        -skip_buffer_removal -skip_last_gasp -skip_gate_cloning -skip_remap
}

# Hold repair mends only the ends that miss the margin. By default laypnr
# also pads ends that meet it narrowly (RSZ-9495), which on the engine
# resized 365 cells and added 97 buffers where no end missed.
proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_last_gasp
}

# ROUTED REPAIR
# The same moves on extracted wires once the swapped cells' nets are
# rerouted, routed and extracted anew after each round. A round that loses
# is taken back. Its legalization may shift a few unchanged neighbours,
# which the ECO's change count includes.
proc eco_repair_routed {setup_margin hold_margin rules bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] \
        -repair_args {-sequence size,buffer,swap -skip_cell_moves -skip_buffer_removal -skip_last_gasp
            -skip_gate_cloning -skip_remap} \
        -hold_args {-hold_missed_only -skip_cell_moves -skip_last_gasp} \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# RINGS OF WIRE
# finish_route opens rings of wire that check_wiring counts as faults and
# mends any marker left.
proc eco_open_rings {} {
    finish_route
}
