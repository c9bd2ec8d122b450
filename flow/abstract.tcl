source flow/common.tcl
set corner [setting ABSTRACT_CORNER ss]
set source [setting ABSTRACT_SOURCE 11_final]
set views [setting ABSTRACT_DIR $results]
if {[file dirname $source] eq "."} {
    set source $results/$source
}
set stage_name [file tail $source]
file mkdir $views

# Views of an earlier run are deleted first, so that a view left unwritten
# fails the stage.
set liberty $views/$env(DESIGN)_$corner.lib
set lef $views/$env(DESIGN).lef
file delete $liberty
if {$corner eq "ss"} {
    file delete $lef
}

# DESIGN
# From the clock tree on, the model carries the tree's own delay. The stage
# is read from the database's own name, wherever it lies.
read_timing_views $corner
read_db $source.odb
set_wire_values
if {[scan $stage_name %d stage] == 1 && $stage >= 8} {
    set clock_tree_built 1
}

# CONSTRAINTS
# The views are timed without the port driving cell, which would otherwise be
# counted into every arc and hide hold at the next level up.
set handle [open $env(SDC_FUNC)]
set lines [split [read $handle] "\n"]
close $handle
set sdc $reports/abstract_${stage_name}_$corner.sdc
set handle [open $sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
read_constraints $sdc
if {[file exists $source.spef]} {
    read_spef $source.spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name $env(DESIGN)_$corner $liberty
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $lef
}
