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
# The flops of each clock group are cut into as many vertical strips as the
# group has chains, each holding the same number of flops, give or take one.
# A chain runs down the west half of its strip in rows and back up the east
# half.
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

# CLOCK GROUPS
# Flops of a clock named in SCAN_CLOCK_CHAINS (clock:chain) fill that chain
# alone and the other chains share the rest, so that no chain changes clock.
# A flop's clock is the port found by walking back from its clock pin
# through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set input NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set own_chains {}
foreach pair [setting SCAN_CLOCK_CHAINS] {
    lassign [split $pair :] clock chain
    dict set own_chains $clock $chain
}
set shared_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain ni [dict values $own_chains]} {
        lappend shared_chains $chain
    }
}
set groups [dict create shared {}]
foreach flop $flops {
    set clock [clock_port [[[lindex $flop 0] findITerm CLK] getNet]]
    if {[dict exists $own_chains $clock]} {
        dict lappend groups [dict get $own_chains $clock] $flop
    } else {
        dict lappend groups shared $flop
    }
}

set band [setting SCAN_BAND 5.4]
set order [lrepeat $chains {}]
dict for {group members} $groups {
    set targets [expr {$group eq "shared" ? $shared_chains : [list $group]}]
    set by_x [lsort -real -index 1 $members]
    set count [llength $targets]
    set size [llength $members]
    if {$size < $count} {
        error "only $size scan flops for chains $targets"
    }
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $size / $count}]
        set last [expr {($index + 1) * $size / $count - 1}]
        set strip [lrange $by_x $first $last]
        set half [expr {[llength $strip] / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        lset order [lindex $targets $index] [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    }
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
