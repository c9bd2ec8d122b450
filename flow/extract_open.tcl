# OPEN EXTRACTION FOR THE LIMIT REPORT
# The router's own extraction read the wire behind one routed top's input
# 15% lighter than OpenROAD's extractor did (11.9 against 14.1 fF), and its
# final report then showed that net's slew 292 ps against the 341 ps that
# sign-off read. The final check of slew and capacitance limits therefore
# reads parasitics from OpenROAD's extractor, with the platform's rules and
# the platform's cut resistances, on the stage's DEF.
set stage $env(LIMITS_STAGE)
set tech [ord::get_db_tech]
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(RESULTS)/$stage.def

# The platform gives each cut layer's resistance for estimates, in kOhm.
set handle [open $env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $handle
if {$cuts == 0} {
    error "no cut resistance found in $env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(RESULTS)/${stage}_open.spef
