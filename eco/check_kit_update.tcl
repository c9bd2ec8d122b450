set kit [lindex $argv 0]
set derived [lindex $argv 1]
set failures 0

# THE UPDATE AS STATED
# Capacitance x1.12 on M1 to M3 and x1.08 on M4 to M7, resistance unchanged.
proc expected_scale {layer_number} {
    if {$layer_number >= 1 && $layer_number <= 3} {
        return 1.12
    }
    if {$layer_number >= 4 && $layer_number <= 7} {
        return 1.08
    }
    return 1.0
}
set signal_scale 1.12
set clock_scale 1.08
set tolerance 1e-5

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc lines_of {path} {
    if {![file exists $path]} {
        fail "missing $path"
        return {}
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}

proc check_ratio {what kit_value derived_value scale} {
    if {$kit_value == 0} {
        if {$derived_value != 0} {
            fail "$what: $derived_value where the kit has 0"
        }
        return
    }
    set ratio [expr {double($derived_value) / $kit_value}]
    if {abs($ratio / $scale - 1.0) > $::tolerance} {
        fail "$what: ratio [format %.6f $ratio], expected $scale"
    }
}

# LAYER WIRE VALUES
set kit_lines [lines_of $kit/setRC.tcl]
set derived_lines [lines_of $derived/setRC.tcl]
set kit_capacitance {}
set scaled_layers 0
if {[llength $kit_lines] != [llength $derived_lines]} {
    fail "setRC.tcl: [llength $derived_lines] lines, the kit has [llength $kit_lines]"
}
foreach old $kit_lines new $derived_lines {
    set pattern {^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)$}
    if {[regexp $pattern $old -> number resistance capacitance]} {
        dict set kit_capacitance M$number $capacitance
        if {![regexp $pattern $new -> new_number new_resistance new_capacitance] || $new_number != $number} {
            fail "setRC.tcl: layer line changed shape: $new"
            continue
        }
        if {$new_resistance ne $resistance} {
            fail "setRC.tcl: M$number resistance $new_resistance, the kit has $resistance"
        }
        check_ratio "setRC.tcl M$number capacitance" $capacitance $new_capacitance [expected_scale $number]
        incr scaled_layers
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $old -> kind resistance capacitance]} {
        if {![regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $new -> new_kind new_resistance new_capacitance] || $new_kind ne $kind} {
            fail "setRC.tcl: wire line changed shape: $new"
            continue
        }
        if {$new_resistance ne $resistance} {
            fail "setRC.tcl: $kind wire resistance $new_resistance, the kit has $resistance"
        }
        check_ratio "setRC.tcl $kind wire capacitance" $capacitance $new_capacitance [set ${kind}_scale]
    } elseif {$old ne $new} {
        fail "setRC.tcl: line changed: $new"
    }
}
if {$scaled_layers != 7} {
    fail "setRC.tcl: $scaled_layers layer lines, expected M1 to M7"
}
puts "setRC.tcl: $scaled_layers layers checked"

# EXTRACTION RULES
set kit_lines [lines_of $kit/rcx_patterns.rules]
set derived_lines [lines_of $derived/rcx_patterns.rules]
if {[llength $kit_lines] != [llength $derived_lines]} {
    fail "rcx_patterns.rules: [llength $derived_lines] lines, the kit has [llength $kit_lines]"
}
set rows 0
set scaled_rows {}
set scale 1.0
set number 0
set index 0
foreach old $kit_lines new $derived_lines {
    incr index
    if {[regexp {^Metal (\d+) (\S+)} $old -> number table]} {
        set scale [expr {$table eq "RESOVER" ? 1.0 : [expected_scale $number]}]
    }
    if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $old -> distance coupling ground resistance]
            && [string is double $distance] && [string is double $coupling]} {
        if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $new -> new_distance new_coupling new_ground new_resistance]} {
            fail "rcx_patterns.rules line $index: row changed shape"
            continue
        }
        if {$new_distance ne $distance || $new_resistance ne $resistance} {
            fail "rcx_patterns.rules line $index: distance or resistance changed"
        }
        check_ratio "rcx_patterns.rules line $index coupling" $coupling $new_coupling $scale
        check_ratio "rcx_patterns.rules line $index ground" $ground $new_ground $scale
        incr rows
        if {$scale != 1.0} {
            dict incr scaled_rows M$number
        }
    } elseif {$old ne $new} {
        fail "rcx_patterns.rules line $index: line changed"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $scaled_rows $layer]} {
        fail "rcx_patterns.rules: no capacitance row on $layer"
    }
}
puts "rcx_patterns.rules: $rows rows checked, scaled rows by layer: $scaled_rows"

# TECHNOLOGY LEF
set tech_lef [lindex [glob -nocomplain $kit/lef/asap7_tech_*.lef] 0]
set kit_lines [lines_of $tech_lef]
set derived_lines [lines_of $derived/[file tail $tech_lef]]
set kept {}
set added {}
set layer ""
set width ""
foreach line $derived_lines {
    if {[regexp {^LAYER (\S+)\s*$} $line -> layer]} {
        set width ""
    } elseif {$width eq "" && [regexp {^\s*WIDTH ([0-9.]+) ;} $line -> width]} {
    }
    if {[regexp {^\s*CAPACITANCE CPERSQDIST (\S+) ;$} $line -> value]} {
        dict set added $layer [list $value $width]
        continue
    }
    lappend kept $line
}
if {$kept ne $kit_lines} {
    fail "technology LEF: differs from the kit beyond the added capacitance"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $added $layer]} {
        fail "technology LEF: no capacitance on $layer"
        continue
    }
    lassign [dict get $added $layer] value width
    set per_length [expr {$value * $width * 1e3}]
    check_ratio "technology LEF $layer capacitance" [dict get $kit_capacitance $layer] $per_length \
        [expected_scale [string range $layer 1 end]]
}
if {[llength [dict keys $added]] != 7} {
    fail "technology LEF: capacitance on [dict keys $added], expected M1 to M7"
}
puts "technology LEF: capacitance added on [dict keys $added]"

# KIT CELLS
# Cell names and sequential kinds straight from the Liberty text.
set kit_cells {}
set sequential {}
foreach liberty [glob $kit/lib/NLDM/*_SS_*.lib*] {
    set handle [open $liberty]
    if {[string match *.gz $liberty]} {
        zlib push gunzip $handle
    }
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> cell]} {
            dict set kit_cells $cell 1
        } elseif {$cell ne "" && [regexp {^\s*(ff|ff_bank|latch)\s*\(|clock_gating_integrated_cell} $line]} {
            dict set sequential $cell 1
        }
    }
    close $handle
}

# BANNED CELLS
set banned {}
set kinds {}
foreach line [lrange [lines_of $derived/banned_cells.tsv] 1 end] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] cell kind flavour family replacement
    dict set banned $cell $replacement
    dict incr kinds $kind
}
dict for {cell replacement} $banned {
    if {![dict exists $kit_cells $cell]} {
        fail "banned cell $cell is not in the kit"
    }
    if {![dict exists $kit_cells $replacement] || [dict exists $banned $replacement]} {
        fail "replacement $replacement of $cell is missing or banned"
    }
}
dict for {cell unused} $sequential {
    set slvt [string match *_ASAP7_75t_SL $cell]
    if {$slvt != [dict exists $banned $cell]} {
        fail "sequential cell $cell: banned [dict exists $banned $cell], SLVT $slvt"
    }
}
foreach name {BUFx2 BUFx4f HB1xp67 INVxp33 CKINVDCx5p33} {
    foreach flavour {L R SL SRAM} {
        if {![dict exists $banned ${name}_ASAP7_75t_$flavour]} {
            fail "${name}_ASAP7_75t_$flavour is not banned"
        }
    }
}
set weakest [expr {[dict size $banned] - [dict size [dict filter $sequential script {cell unused} {string match *_SL $cell}]]}]
if {$weakest != 20} {
    fail "$weakest buffers and inverters banned, expected five families in four flavours"
}

# DONT_USE PATTERNS
set listed [lsort [lsearch -all -inline -not [lines_of $derived/banned_cells.txt] {}]]
if {$listed ne [lsort [dict keys $banned]]} {
    fail "banned_cells.txt differs from banned_cells.tsv"
}
set covered {}
foreach pattern [lsearch -all -inline -not [lines_of $derived/dont_use.txt] {}] {
    foreach cell [dict keys $kit_cells] {
        if {[string match $pattern $cell]} {
            dict set covered $cell 1
        }
    }
}
if {[lsort [dict keys $covered]] ne [lsort [dict keys $banned]]} {
    fail "dont_use patterns cover [dict size $covered] cells, the list has [dict size $banned]"
}
puts "banned cells: [dict size $banned] ($kinds), [dict size $covered] covered by the patterns"

if {$failures > 0} {
    puts "kit update check: FAIL ($failures)"
    exit 1
}
puts "kit update check: PASS"
