source flow/common.tcl
load_checkpoint 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the design has no scan_en net"
}

# SWAP
# Every DFFHQN outside the synchronizers becomes its SDFH twin under the same
# name, with the same data, clock and output nets. SI stays open until the
# chains are stitched after placement.
set excluded [kept_module_instances $results/1_synth.v $env(SCAN_EXCLUDE_MODULES)]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[lindex [split $name /] 0] in $excluded} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend connections [[$term getMTerm] getName] $net
        }
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low. They are
# moved onto scan_en, so that shift clocks every flop, and ties left without
# a load go.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set term [$inst findITerm SE]
    set net [$term getNet]
    if {$net ne $scan_enable} {
        $term disconnect
        $term connect $scan_enable
        incr retied
    }
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
global_connect

set report [open $reports/4_scan_swap.rpt w]
puts $report "swapped flops        $swapped"
puts $report "clock gates retied   $retied"
puts $report "flops kept out       [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
save_checkpoint 4_scan_swap
