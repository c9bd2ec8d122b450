source flow/common.tcl
load_checkpoint 5_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [instance_location $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set chains [setting SCAN_CHAINS 4]
set total [llength $flops]
if {$total < $chains} {
    error "only $total scan flops for $chains chains"
}

# CHAIN ORDER
# The core is cut into as many vertical strips as there are chains, each
# holding the same number of flops, give or take one. A chain starts at its
# scan_in pin on the north edge, runs down the west half of its strip in
# rows and back up the east half to its scan_out pin beside the input.
proc serpentine {flops band downward} {
    set ordered {}
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

set band [setting SCAN_BAND 5.4]
set by_x [lsort -real -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# STITCH
# SDFH has only an inverted output, so each chain inverts at every stage.
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $term connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $reports/6_scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set members [lindex $order $chain]
    foreach flop $members {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The port leaves its tie for the last flop.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach term [$old getITerms] {
            set driver [$term getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
    $bterm connect $previous
    puts $report "chain $chain: [llength $members] flops, [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]"
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every SE pin through buffers placed by location: sinks are
# split at the median, alternately in x and y, into groups of at most
# SCAN_ENABLE_FANOUT, each driven by a buffer at its centre, and so on up to
# a single root buffer on the port.
set buffer_master [$db findMaster [setting SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_L]]
set fanout [setting SCAN_ENABLE_FANOUT 24]
set created 0

proc split_groups {sinks fanout vertical} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$vertical ? 2 : 1}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout [expr {!$vertical}]] \
        [split_groups [lrange $sorted $half end] $fanout [expr {!$vertical}]]]
}

set source_net [port_net scan_en]
$source_net setDoNotTouch 0
set sinks {}
foreach term [$source_net getITerms] {
    lassign [instance_location [$term getInst]] x y
    lappend sinks [list $term $x $y]
}
set level 0
while {[llength $sinks] > 1} {
    set next {}
    foreach group [split_groups $sinks $fanout 0] {
        set x 0.0
        set y 0.0
        foreach sink $group {
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set name scan_en_buffer_${level}_$created
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        [$buffer findITerm A] connect $source_net
        $buffer setLocation [um $x] [um $y]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr created
    }
    set sinks $next
    incr level
}
global_connect
puts "scan enable tree: $created buffers in $level levels"

save_checkpoint 6_scan_stitch -def -verilog
