set results $env(RESULTS)
set reports $env(REPORTS)
file mkdir $results $reports

# LIBRARIES
foreach lib $env(LIB_FILES_SS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# SOURCES
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
# Hardened blocks stay instances, timed by their own Liberty views.
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $env(DESIGN) {*}$parameters {*}$boxes {*}$env(VERILOG_FILES)

# SETTINGS
# Registers keep their names and the polarity that the RTL gives them, so that
# the equivalence checker and sign-off's RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Each level names its own reset ports (the top also has presetn).
if {[info exists env(RESET_INPUTS)] && $env(RESET_INPUTS) ne ""} {
    set_reset_inputs $env(RESET_INPUTS)
} else {
    set_reset_inputs rst_n
}
set_clock_gating -cells $env(CLOCK_GATE_CELL)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The synchronizers stay modules, so that later steps find their flops by
# module and keep them out of the scan chains.
set sources {}
foreach file $env(VERILOG_FILES) {
    set handle [open $file]
    append sources [read $handle]
    close $handle
}
foreach module $env(SCAN_EXCLUDE_MODULES) {
    if {[regexp "\\m$module\\s+(#\\(\[^;\]*\\)\\s*)?\\w+\\s*\\(" $sources]} {
        set_keep_hierarchy $module
    }
}

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# SYNTHESIS
synthesize -stages $results/synth_stages
write_hints $results/synth_hints

# RESULTS
write_netlist $results/1_synth.v
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
write_register_record -flat $reports/synth_registers.tsv
