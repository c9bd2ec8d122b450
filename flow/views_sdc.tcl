source flow/common.tcl
set source $env(VIEW_SOURCE)
set output $env(VIEW_SDC)
file delete $output

# DESIGN
read_timing_views ss
read_db $source.odb
set_wire_values
set clock_tree_built 1

# CONSTRAINTS
# The port budgets name their reference register by the layout's own clock
# arrivals. The SDC is written back as the timer holds it, so the reference
# pins stand as names and the hand-off needs no helper to read it.
read_constraints $env(VIEW_MODE_SDC)
read_spef $source.spef
write_sdc -no_timestamp $output
