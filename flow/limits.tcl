# SLEW AND CAPACITANCE LIMITS ON OPEN EXTRACTION
# Every corner that sign-off judges, each with the open extractor's
# parasitics, against the limits of the libraries that the specification's
# limits take. The report lists each pin over a limit; its closing line
# counts them. A pin over a limit fails the stage only with LIMITS_STRICT=1,
# so that the layout can still be judged whole.
source flow/common.tcl
set stage $env(LIMITS_STAGE)
set clock_tree_built 1
set corners {ss ff tt}
read_timing_views $corners
read_db $results/$stage.odb
read_constraints
set_wire_values

# scan_en's tree is judged like any other net, since the timer gives a net
# held by case analysis no slew.
time_scan_enable 1
foreach corner $corners {
    read_spef -corner $corner $results/${stage}_open.spef
}
set out $reports/${stage}_limits.rpt
set handle [open $out w]
puts $handle "# $stage: slew and capacitance limits on the open extractor's parasitics"
close $handle
foreach corner $corners {
    set handle [open $out a]
    puts $handle "\n## corner $corner"
    close $handle
    report_check_types -max_slew -max_capacitance -violators -corner $corner >> $out
}
# The counts take every corner together, each pin once.
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set over [expr {$slews + $caps}]
set handle [open $out a]
puts $handle "\npins over the slew limit: $slews"
puts $handle "pins over the capacitance limit: $caps"
close $handle
puts "limits: $over pins over slew or capacitance limits, report in $out"
if {$over > 0 && [setting LIMITS_STRICT 0]} {
    error "$over pins over slew or capacitance limits"
}
