source flow/common.tcl
set source $env(VIEW_SOURCE)
set views $env(VIEW_DIR)
set design $env(DESIGN)
file mkdir $views

# Views of an earlier run are deleted first, so that a view left unwritten
# fails the stage.
set netlist $views/${design}_pg.v
set spef $views/$design.spef
file delete $netlist $spef

read_db $source.odb

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $netlist

# PARASITICS
# The kit has a single set of extraction rules, which every sign-off corner
# takes, so one SPEF serves them all.
extract_for_spef $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
