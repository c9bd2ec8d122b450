source flow/common.tcl
load_netlist $results/1_synth.v
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CORE SIZE
# The core holds the routed partition at the target utilization, counting
# cells and macros. Cell area grows by the scan swap, which is counted exactly
# here, and by the clock tree, repair, spares and room for ECO upsizing.
set excluded [kept_module_instances $results/1_synth.v $env(SCAN_EXCLUDE_MODULES)]
set scan_growth 0.0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    if {[lindex [split [$inst getName] /] 0] in $excluded} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [dbu [$twin getWidth]] * [dbu [$twin getHeight]] \
        - [dbu [[$inst getMaster] getWidth]] * [dbu [[$inst getMaster] getHeight]]}]
}
set cell_area [standard_cell_area]
set macro_area [macro_area]
set routed_cell_area [expr {($cell_area + $scan_growth) * (1.0 + [setting LAYOUT_GROWTH 0.15])}]
set core_target [expr {($routed_cell_area + $macro_area) / ([setting CORE_UTILIZATION 54] / 100.0)}]

# OUTLINE
# The die is an exact 1.5:1 rectangle on the site grid. The core is at least
# as tall as the data SRAM and its halos.
set row_height 0.270
set site_width 0.054
set margin_x [setting CORE_MARGIN_X 0.864]
set margin_y [setting CORE_MARGIN_Y 2.160]
set aspect [setting CORE_ASPECT_RATIO 1.5]
set tallest 0.0
foreach inst [block_macros] {
    set tallest [expr {max($tallest, [dbu [[$inst getMaster] getHeight]])}]
}
set least_rows [expr {int(ceil(($tallest + 2 * [setting MACRO_HALO 1.0]) / $row_height))}]
set core_height [expr {sqrt($core_target / $aspect)}]
set rows [expr {max($least_rows, int(ceil($core_height / $row_height)))}]
set die_rows [expr {$rows + int(round(2 * $margin_y / $row_height))}]
if {$die_rows % 2} {
    incr die_rows
}
set derived_height [expr {$die_rows * $row_height}]
set derived_width [expr {$derived_height * $aspect}]

# The outline is fixed at RTL freeze, so a netlist that grows or shrinks
# can't move it. The derived outline is kept as a cross-check, which stops
# the flow when the two differ by more than a row.
if {[setting DIE_WIDTH] ne ""} {
    set die_width [setting DIE_WIDTH]
    set die_height [setting DIE_HEIGHT]
    set core_width [setting CORE_WIDTH]
    set core_height [setting CORE_HEIGHT]
    if {abs($die_width - 2 * $margin_x - $core_width) > 1e-3 || abs($die_height - 2 * $margin_y - $core_height) > 1e-3} {
        error "floorplan: the fixed core $core_width x $core_height um does not match the die $die_width x $die_height um less its margins"
    }
    if {abs($derived_height - $die_height) > $row_height + 1e-3 || abs($derived_width - $die_width) > $aspect * $row_height + 1e-3} {
        error [format "floorplan: the netlist now asks for a die of %.3f x %.3f um, more than a row from the fixed %.3f x %.3f um" \
            $derived_width $derived_height $die_width $die_height]
    }
} else {
    set die_width $derived_width
    set die_height $derived_height
}
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
make_routing_tracks
set_layer_range

set core_box [$block getCoreArea]
set core_lx [dbu [$core_box xMin]]
set core_ly [dbu [$core_box yMin]]
set core_ux [dbu [$core_box xMax]]
set core_uy [dbu [$core_box yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set sizing [open $reports/2_floorplan_sizing.rpt w]
puts $sizing [format "synthesized cell area   %9.1f um2" $cell_area]
puts $sizing [format "scan swap growth        %9.1f um2" $scan_growth]
puts $sizing [format "routed cell estimate    %9.1f um2" $routed_cell_area]
puts $sizing [format "macro area              %9.1f um2" $macro_area]
puts $sizing [format "core target             %9.1f um2" $core_target]
puts $sizing [format "derived die             %7.3f x %7.3f um" $derived_width $derived_height]
puts $sizing [format "die                     %7.3f x %7.3f um" $die_width $die_height]
puts $sizing [format "core                    %7.3f x %7.3f um = %9.1f um2" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_area]
puts $sizing [format "utilization now         %9.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $sizing [format "utilization routed est. %9.1f %%" [expr {100 * ($routed_cell_area + $macro_area) / $core_area}]]
close $sizing

# MACROS
# Each macro is placed so that its first signal pin lies on an M4 track, and
# is never turned by 90 degrees, because its pins are M4 shapes on one edge.
proc m4_track_shift {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set pitch [dbu [lindex [$grid getGridPatternY 0] 2]]
    set origin [dbu [lindex [$grid getGridPatternY 0] 0]]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
            set box [$term getBBox]
            set centre [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2.0}]
            set offset [expr {fmod($centre - $origin, $pitch)}]
            return [expr {$offset < 1e-6 ? 0.0 : $pitch - $offset}]
        }
    }
    return 0.0
}

proc put_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    set shift [m4_track_shift $inst]
    $inst setLocation [um $x] [um [expr {$y + $shift}]]
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

set data_sram [lindex [macros_of fakeram_256x128] 0]
set tag_sram [lindex [macros_of fakeram7_64x21] 0]
set scratchpads [macros_of fakeram_256x64]

# Instruction data flush on the west edge, pins facing east to the fetch logic.
put_macro $data_sram $core_lx $core_ly MY
set data_box [macro_box $data_sram]

# Tags east of it, clear of its pin face, pins facing east as well.
set tag_x [snap_up [expr {[lindex $data_box 2] + [setting TAG_SRAM_GAP 6.0]}] $site_width]
put_macro $tag_sram $tag_x $core_ly MY

# Scratchpad halves stacked on the east edge, pins facing west. The upper half
# is mirrored so that both address groups meet at the middle of the stack.
# The halves stand a small gap apart, because abutted they join the supply
# stripes of their M4 edges.
set scratch_width [dbu [[[lindex $scratchpads 0] getMaster] getWidth]]
set scratch_x [expr {$core_ux - $scratch_width}]
put_macro [lindex $scratchpads 0] $scratch_x $core_ly R0
set lower_box [macro_box [lindex $scratchpads 0]]
put_macro [lindex $scratchpads 1] $scratch_x [expr {[lindex $lower_box 3] + [setting SCRATCHPAD_GAP 0.2]}] MX

# KEEP-OUTS
# Rows stop a halo short of every macro. In front of each pin face a soft
# blockage keeps global placement out, which leaves room for the pin escape,
# while the legalizer may still put the SRAM inputs' hold buffers there. A
# hard blockage would also cover the row end caps, which the legalizer then
# rejects.
proc soft_blockage {box} {
    lassign $box lx ly ux uy
    set blockage [odb::dbBlockage_create [ord::get_db_block] [um $lx] [um $ly] [um $ux] [um $uy]]
    $blockage setSoft
    return $blockage
}

set halo [setting MACRO_HALO 1.0]
set tag_box [macro_box $tag_sram]
soft_blockage [list [lindex $data_box 2] [lindex $data_box 1] [lindex $tag_box 0] [lindex $data_box 3]]
set face [setting PIN_FACE_DEPTH 3.0]
soft_blockage [list [lindex $tag_box 2] [lindex $tag_box 1] [expr {[lindex $tag_box 2] + $face}] [lindex $tag_box 3]]
foreach scratchpad $scratchpads {
    set box [macro_box $scratchpad]
    soft_blockage [list [expr {[lindex $box 0] - $face}] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
}

# ROWS AND TAPS
set halo_x [setting MACRO_HALO_X $halo]
cut_rows -halo_width_x $halo_x -halo_width_y $halo
tapcell -distance [setting TAPCELL_DISTANCE 25] -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo_x -halo_width_y $halo

# PINS
# All signal pins are on the north edge in M5. West to east: refill, lookup
# request, control and reset, the clock at the middle, lookup return, load and
# unload. Each scan chain's input and output sit over the quarter of the core
# that the chain covers.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} {
                lappend group $name
            }
        }
        foreach name [lsort -dictionary $group] {
            lappend found $name
        }
    }
    return $found
}

set west_ports [ports_matching {
    refill_req_valid refill_req_ready refill_req_addr* refill_rsp_valid refill_rsp_data*
    lookup_req_valid lookup_req_ready lookup_req_op* lookup_req_slot* lookup_req_key*
    engine_id* engine_enable watchdog_limit* engine_error rst_n scan_en
}]
set east_ports [ports_matching {
    lookup_rsp_valid lookup_rsp_slot* lookup_rsp_data*
    load_valid load_ready load_last load_seq* load_data*
    unload_valid unload_ready unload_last unload_seq* unload_data*
}]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_pitch
set track_origin [dbu $track_origin]
set track_pitch [dbu $track_pitch]
set pin_layer [setting PIN_LAYER M5]
set pin_depth [setting PIN_DEPTH 0.384]
set pin_y [expr {$die_height - $pin_depth / 2.0}]
set pin_size [list 0.024 $pin_depth]
set taken {}

proc put_pin {name x} {
    set x [expr {$::track_origin + round(($x - $::track_origin) / $::track_pitch) * $::track_pitch}]
    while {[format %.3f $x] in $::taken} {
        set x [expr {$x + $::track_pitch}]
    }
    lappend ::taken [format %.3f $x]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $::pin_y] -pin_size $::pin_size
}

proc spread_pins {names lx ux} {
    set step [expr {($ux - $lx) / ([llength $names] + 1)}]
    set index 1
    foreach name $names {
        put_pin $name [expr {$lx + $index * $step}]
        incr index
    }
}

set middle [expr {$die_width / 2.0}]
set edge_margin [setting PIN_EDGE_MARGIN 2.0]
put_pin clk $middle
spread_pins $west_ports $edge_margin [expr {$middle - 0.5}]
spread_pins $east_ports [expr {$middle + 0.5}] [expr {$die_width - $edge_margin}]
set chains [setting SCAN_CHAINS 4]
set quarter [expr {($core_ux - $core_lx) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {$core_lx + ($chain + 0.5) * $quarter}]
    put_pin "scan_in\[$chain\]" [expr {$centre - 0.5}]
    put_pin "scan_out\[$chain\]" [expr {$centre + 0.5}]
}

save_checkpoint 2_floorplan -def
report_design_size 2_floorplan
