read_db $env(FROZEN_DB)
set block [ord::get_db_block]
set handle [open $env(FROZEN_STATE) w]

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
puts $handle [list die {*}[box_of [$block getDieArea]]]
puts $handle [list core {*}[box_of [$block getCoreArea]]]

# PINS
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle [list pin [$term getName] [[$box getTechLayer] getName] {*}[box_of $box]]
        }
    }
}

# INSTANCES
# Fill is placed anew by every layout step and is left out. Macros and
# hardened blocks are listed apart, with their placement status.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set line [list $kind [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$kind eq "macro"} {
        lappend line [$inst getPlacementStatus]
    }
    puts $handle $line
}
close $handle
