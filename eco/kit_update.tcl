set kit $env(KIT_PLATFORM)
set out $env(KIT_UPDATE_DIR)
set lower_scale $env(CAP_SCALE_LOWER)
set upper_scale $env(CAP_SCALE_UPPER)
file mkdir $out

proc scale_of {layer_number} {
    if {$layer_number >= 1 && $layer_number <= 3} {
        return $::lower_scale
    }
    if {$layer_number >= 4 && $layer_number <= 7} {
        return $::upper_scale
    }
    return 1.0
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# LAYER WIRE VALUES
# The signal wire value stands for any layer, so it takes the larger step.
# Clock nets are routed on M4 and above, so theirs takes the upper step.
set layer_capacitance {}
set lines {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
    if {[regexp {^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)(.*)$} $line -> head number value tail]} {
        set value [format %.6g [expr {$value * [scale_of $number]}]]
        dict set layer_capacitance M$number $value
        set line $head$value$tail
    } elseif {[regexp {^(set_wire_rc -signal -resistance \S+ -capacitance )(\S+)(.*)$} $line -> head value tail]} {
        set line $head[format %.6g [expr {$value * $lower_scale}]]$tail
    } elseif {[regexp {^(set_wire_rc -clock -resistance \S+ -capacitance )(\S+)(.*)$} $line -> head value tail]} {
        set line $head[format %.6g [expr {$value * $upper_scale}]]$tail
    }
    lappend lines $line
}
write_text $out/setRC.tcl [join $lines \n]

# EXTRACTION RULES
# Every table under "Metal N" belongs to a wire on layer N. Its rows hold the
# distance, coupling and ground capacitance, and resistance. RESOVER tables
# hold resistance only and are left alone.
set lines {}
set layer 0
set scale 1.0
foreach line [split [read_text $kit/rcx_patterns.rules] \n] {
    if {[regexp {^Metal (\d+) (\S+)} $line -> layer table]} {
        set scale [expr {$table eq "RESOVER" ? 1.0 : [scale_of $layer]}]
    } elseif {$scale != 1.0 && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling ground resistance]} {
        set coupling [format %.6g [expr {$coupling * $scale}]]
        set ground [format %.6g [expr {$ground * $scale}]]
        set line "$distance $coupling $ground $resistance"
    }
    lappend lines $line
}
write_text $out/rcx_patterns.rules [join $lines \n]

# TECHNOLOGY LEF
# The kit's LEF carries no wire values. The updated capacitance is added to
# M1 to M7 as area capacitance of a minimum-width wire (fF/um to pF/um2), so
# that a reader of the LEF alone sees the update. Resistance stays unstated.
set tech_lef [lindex [glob $kit/lef/asap7_tech_*.lef] 0]
set lines {}
set layer ""
set width ""
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^LAYER (\S+)\s*$} $line -> layer]} {
        set width ""
    } elseif {$width eq "" && [regexp {^\s*WIDTH ([0-9.]+) ;} $line -> width]} {
    } elseif {[regexp {^END (\S+)\s*$} $line -> name] && $name eq $layer && [dict exists $layer_capacitance $layer]} {
        set per_area [expr {[dict get $layer_capacitance $layer] / $width * 1e-3}]
        lappend lines " CAPACITANCE CPERSQDIST [format %.6g $per_area] ;"
    }
    lappend lines $line
}
write_text $out/[file tail $tech_lef] [join $lines \n]

# CELL CLASSES
# Sequential cells are read from the Liberty text of the slow corner, every
# flavour, fake multi-bit views included.
set kinds {}
foreach liberty [glob $kit/lib/NLDM/*_SS_*.lib*] {
    set handle [open $liberty]
    if {[string match *.gz $liberty]} {
        zlib push gunzip $handle
    }
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {clock_gating_integrated_cell} $line]} {
            dict set kinds $cell clock_gate
        } elseif {[regexp {^\s*ff(_bank)?\s*\(} $line] && ![dict exists $kinds $cell]} {
            dict set kinds $cell flip_flop
        } elseif {[regexp {^\s*latch\s*\(} $line] && ![dict exists $kinds $cell]} {
            dict set kinds $cell latch
        }
    }
    close $handle
}

# BANNED SEQUENTIAL CELLS
# Each SLVT flop, latch and clock gate is replaced by the LVT cell of the same
# name, which has the same footprint and pins.
set banned {}
set all_cells {}
foreach liberty [glob $kit/lib/NLDM/*_SS_*.lib*] {
    read_liberty $liberty
}
foreach cell [get_lib_cells */*] {
    dict set all_cells [get_name $cell] 1
}
foreach cell [lsort [dict keys $kinds]] {
    if {![string match *_ASAP7_75t_SL $cell]} {
        continue
    }
    set replacement [regsub {_SL$} $cell _L]
    if {![dict exists $all_cells $replacement]} {
        error "no LVT twin for $cell"
    }
    dict set banned $cell [list [dict get $kinds $cell] SL - $replacement]
}

# BUFFER AND INVERTER FAMILIES
# A family is the name's letter stem, the function and any letter after the
# drive (BUFx4f is a family apart from BUFx4), within one flavour. The weakest
# member has the highest Liberty drive resistance. Members within 2% of it
# count as equal, and the smallest of those is taken, because the hold
# buffers HB1 to HB4 share one output stage. The replacement is the weakest
# member that is left, chosen by the same rule.
set families {}
foreach cell [get_lib_cells */*] {
    set buffer [get_property $cell is_buffer]
    set inverter [get_property $cell is_inverter]
    if {!$buffer && !$inverter} {
        continue
    }
    set name [get_name $cell]
    if {![regexp {^([A-Z]+)[0-9]*x([0-9p]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $name -> stem drive suffix flavour]} {
        error "buffer or inverter $name does not follow the kit's naming"
    }
    set output [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0]
    set key "[expr {$buffer ? "buffer" : "inverter"}] ${stem}x*$suffix $flavour"
    dict set families $key $name [list [get_property $output drive_resistance] [get_property $cell area]]
}

proc weakest {members} {
    set highest 0.0
    dict for {name figures} $members {
        set highest [expr {max($highest, [lindex $figures 0])}]
    }
    set candidates {}
    dict for {name figures} $members {
        if {[lindex $figures 0] >= 0.98 * $highest} {
            lappend candidates [list $name {*}$figures]
        }
    }
    return [lindex [lsort -real -index 2 [lsort -index 0 $candidates]] 0 0]
}

set table [open $out/families.tsv w]
puts $table "function\tfamily\tflavour\tcell\tdrive_resistance_kohm\tarea_um2\tbanned"
foreach key [lsort [dict keys $families]] {
    lassign $key function family flavour
    set members [dict get $families $key]
    set chosen [weakest $members]
    set left [dict remove $members $chosen]
    if {[dict size $left] == 0} {
        error "family $family ($flavour) has no member left after the ban"
    }
    dict set banned $chosen [list weakest_$function $flavour $family [weakest $left]]
    foreach name [lsort -dictionary [dict keys $members]] {
        lassign [dict get $members $name] resistance area
        puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.5f\t%s" $function $family $flavour $name $resistance $area \
            [expr {$name eq $chosen ? "yes" : "no"}]]
    }
}
close $table

# BANNED LIST
set table [open $out/banned_cells.tsv w]
puts $table "cell\tkind\tflavour\tfamily\treplacement"
foreach cell [lsort -dictionary [dict keys $banned]] {
    puts $table [join [list $cell {*}[dict get $banned $cell]] \t]
}
close $table

# DONT_USE PATTERNS
# Each banned cell is covered by the broadest pattern that matches no allowed
# cell of the kit: a stem of three letters or more for the SLVT sequential
# cells, and the name in every flavour for buffers and inverters.
proc matches {pattern names} {
    set found {}
    foreach name $names {
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    return $found
}

set kit_cells [lsort -unique [concat [dict keys $all_cells] [dict keys $kinds]]]
set patterns {}
foreach cell [lsort [dict keys $banned]] {
    if {[lindex [dict get $banned $cell] 0] in {flip_flop latch clock_gate}} {
        regexp {^([A-Za-z0-9]*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_SL$} $cell -> stem
        set candidates {}
        for {set length 3} {$length <= [string length $stem]} {incr length} {
            lappend candidates "[string range $stem 0 [expr {$length - 1}]]*_ASAP7_75t_SL"
        }
        lappend candidates $cell
    } else {
        set candidates [list [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_*] $cell]
    }
    foreach pattern $candidates {
        set allowed 0
        foreach name [matches $pattern $kit_cells] {
            if {![dict exists $banned $name]} {
                set allowed 1
                break
            }
        }
        if {!$allowed} {
            lappend patterns $pattern
            break
        }
    }
}
set patterns [lsort -unique $patterns]
set covered [lsort -unique [concat {*}[lmap pattern $patterns {matches $pattern $kit_cells}]]]
if {$covered ne [lsort [dict keys $banned]]} {
    error "dont_use patterns do not cover exactly the banned cells"
}
write_text $out/banned_cells.txt "[join [lsort -dictionary [dict keys $banned]] \n]\n"
write_text $out/dont_use.txt "[join $patterns \n]\n"

set counts {}
dict for {cell entry} $banned {
    dict incr counts [lindex $entry 0]
}
puts "kit update: [dict size $banned] banned cells ([join [lmap {kind count} $counts {list $kind $count}] {, }]), [llength $patterns] patterns"
puts "kit update: capacitance x$lower_scale on M1 to M3, x$upper_scale on M4 to M7, written to $out"
