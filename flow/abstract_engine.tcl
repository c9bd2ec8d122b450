source flow/common.tcl
set corner [setting ABSTRACT_CORNER ss]
set source [setting ABSTRACT_SOURCE 11_final]

# DESIGN
# From the clock tree on, the model carries the tree's own delay.
read_timing_views $corner
read_db $results/$source.odb
set_wire_values
if {[scan $source %d stage] == 1 && $stage >= 8} {
    set clock_tree_built 1
}

# CONSTRAINTS
# The views are timed without the port driving cell, which would otherwise be
# counted into every arc and hide hold at the top.
set handle [open $env(SDC_FUNC)]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $results/abstract_$corner.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
read_constraints $results/abstract_$corner.sdc
if {[file exists $results/$source.spef]} {
    read_spef $results/$source.spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name $env(DESIGN)_$corner $results/$env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$env(DESIGN).lef
}
