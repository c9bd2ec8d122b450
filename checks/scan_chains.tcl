set source $env(CHECK_SOURCE)
set netlist_out $env(CHECK_NETLIST)
set table_out $env(CHECK_CHAINS)

# DATABASE
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $source
    link_design $env(DESIGN)
}
set block [ord::get_db_block]
write_verilog $netlist_out

# CHAIN TRACE
# A chain net is followed through buffers and inverters to the next SI pin,
# to the scan_in pin of a hardened block, or to a scan_out port. The QN net
# of a flop also carries its function, so only those loads are taken.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

# Returns {kind object inversions} for every chain load behind the net.
proc chain_loads {net inversions depth} {
    set found {}
    if {$depth > 16} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
            lappend found [list block $term $inversions]
        } elseif {[is_repeater $inst]} {
            set out [output_term $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$out getNet] [expr {$inversions + [is_inverter $inst]}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc bus_index {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend ports [bus_index [$bterm getName]]
    }
}
set ports [lsort -integer $ports]

set visited [dict create]
set table [open $table_out w]
foreach chain $ports {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set blocks {}
    set ending "open"
    set first "-"
    set last "-"
    while {$net ne "NULL"} {
        set loads [chain_loads $net 0 0]
        if {[llength $loads] != 1} {
            set ending [expr {[llength $loads] == 0 ? "open" : "branch"}]
            break
        }
        lassign [lindex $loads 0] kind object through
        incr inversions $through
        if {$kind eq "port"} {
            set ending $object
            break
        } elseif {$kind eq "block"} {
            set inst [$object getInst]
            set inner [bus_index [[$object getMTerm] getName]]
            lappend blocks "[$inst getName]:$inner"
            set out [$inst findITerm "scan_out\[$inner\]"]
            set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        } else {
            set name [$object getName]
            if {[dict exists $visited $name]} {
                set ending "loop"
                break
            }
            dict set visited $name $chain
            if {$first eq "-"} {
                set first $name
            }
            set last $name
            incr flops
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
    }
    puts $table "chain $chain flops $flops inversions $inversions end $ending blocks [expr {[llength $blocks] ? [join $blocks ,] : "-"}] first $first last $last"
}

# Scan cells left off every chain, spares aside.
set stray 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]
        && ![dict exists $visited [$inst getName]]} {
        incr stray
    }
}
puts $table "stray $stray"
close $table
