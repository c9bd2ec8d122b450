source flow/common.tcl
set corner [setting ABSTRACT_CORNER ss]
set source [setting ABSTRACT_SOURCE 7_detail_place]

# DESIGN
read_timing_views $corner
read_db $results/$source.odb
set_wire_values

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
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name $env(DESIGN)_$corner $results/$env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$env(DESIGN).lef
}
