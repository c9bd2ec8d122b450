source flow/common.tcl
load_netlist $results/1_synth.v
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ENGINES
set engines [macros_of npc_engine]
if {[llength $engines] != 8} {
    error "floorplan: expected 8 instances of npc_engine, found [llength $engines]"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [dbu [$engine_master getWidth]]
set engine_height [dbu [$engine_master getHeight]]

# OUTLINE
# Across the die: two end regions, four engine columns and three channels.
# Up the die: two margins, two engine rows and the spine. The die is then
# grown to exactly the target ratio. Whole steps of two rows (0.54 um) by
# 25 sites (1.35 um) keep both sides on the grid at 2.5:1. Extra width goes to
# the end regions and extra height to the spine.
set row_height 0.270
set site_width 0.054
set aspect [setting CORE_ASPECT_RATIO 2.5]
set end_region [setting END_REGION 24]
set channel [setting CHANNEL_WIDTH 10]
set margin [setting EDGE_MARGIN 8]
set spine_least [setting SPINE_HEIGHT 52]
set least_width [expr {2 * $end_region + 4 * $engine_width + 3 * $channel}]
set least_height [expr {2 * [snap_up $margin $row_height] + 2 * $engine_height + [snap_up $spine_least $row_height]}]
set height_step [expr {2 * $row_height}]
set width_step [expr {$aspect * $height_step}]
if {abs($width_step / $site_width - round($width_step / $site_width)) > 1e-6} {
    error "floorplan: a ratio of $aspect does not keep the width on the site grid"
}
set steps [expr {max(int(ceil($least_height / $height_step - 1e-6)), int(ceil($least_width / $width_step - 1e-6)))}]
set derived_height [expr {$steps * $height_step}]
set derived_width [expr {$steps * $width_step}]

# The rows reach the die edge, less a row at the top and bottom and a few sites at the sides.
set core_margin_x [setting CORE_MARGIN_X 0.432]
set core_margin_y [setting CORE_MARGIN_Y 0.540]

# The outline is fixed at RTL freeze. The derived one is a cross-check that
# stops the flow when an engine view of another size would move the die by
# more than a row.
if {[setting DIE_WIDTH] ne ""} {
    set die_width [setting DIE_WIDTH]
    set die_height [setting DIE_HEIGHT]
    set core_width [setting CORE_WIDTH]
    set core_height [setting CORE_HEIGHT]
    if {abs($die_width - 2 * $core_margin_x - $core_width) > 1e-3 || abs($die_height - 2 * $core_margin_y - $core_height) > 1e-3} {
        error "floorplan: the fixed core $core_width x $core_height um does not match the die $die_width x $die_height um less its margins"
    }
    if {abs($derived_height - $die_height) > $row_height + 1e-3 || abs($derived_width - $die_width) > $aspect * $row_height + 1e-3} {
        error [format "floorplan: the engines now ask for a die of %.3f x %.3f um, more than a row from the fixed %.3f x %.3f um" \
            $derived_width $derived_height $die_width $die_height]
    }
} else {
    set die_width $derived_width
    set die_height $derived_height
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site asap7sc7p5t
make_routing_tracks
set_layer_range

# ENGINE PLACES
# The south row is R0 and the north row MX, so every engine's pin edge (its
# own north edge) faces the spine. Columns stand on a 0.432 um step, which
# holds both the site grid and the M5 pitch, so each engine's M5 pins land on
# the top's M5 tracks and all channels come out equal. Rows start on the row
# grid.
set column_step 0.432
set column_pitch [expr {round(($engine_width + $channel) / $column_step) * $column_step}]
set first_column [snap_down [expr {($die_width - 3 * $column_pitch - $engine_width) / 2.0}] $column_step]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$first_column + $column * $column_pitch}]
}
set south_y [snap_up $margin $row_height]
set north_y [snap_down [expr {$die_height - $margin - $engine_height}] $row_height]
set spine [expr {$north_y - $south_y - $engine_height}]

proc m5_track_offset {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count pitch
    set origin [dbu $origin]
    set pitch [dbu $pitch]
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$term getBBox]
        set centre [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2.0}]
        return [expr {fmod($centre - $origin + 1e-6, $pitch) - 1e-6}]
    }
    return 0.0
}

set south_row [lmap index [setting SOUTH_ENGINES {0 1 2 3}] { lindex $engines $index }]
set north_row [lmap index [setting NORTH_ENGINES {4 5 6 7}] { lindex $engines $index }]
foreach inst $south_row x $columns {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
}
foreach inst $north_row x $columns {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
}
foreach inst $engines {
    if {abs([m5_track_offset $inst]) > 1e-4} {
        error "floorplan: the pins of [$inst getName] are off the M5 tracks by [m5_track_offset $inst] um"
    }
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

set channels {}
foreach left [lrange $columns 0 2] right [lrange $columns 1 3] {
    lappend channels [expr {$right - $left - $engine_width}]
}
set spine_bottom [expr {$south_y + $engine_height}]
set spine_top $north_y
set middle [expr {$die_width / 2.0}]

# ROWS AND TAPS
# A cell in a channel or a margin reaches the spine only through the
# channel's vertical tracks or over an engine on M7. So the channels carry
# wires alone, and the margins keep rows only at the middle, under the north
# and south pins. Tap cells also close every row piece.
set halo [setting MACRO_HALO 1.0]
set margin_reach [setting MARGIN_ROW_REACH 70]
set row_start [expr {$core_margin_x + max(0, round(($middle - $margin_reach - $core_margin_x) / $site_width)) * $site_width}]
set row_sites [expr {int(floor((min($middle + $margin_reach, $die_width - $core_margin_x) - $row_start) / $site_width + 1e-6))}]
foreach row [$block getRows] {
    set low [dbu [[$row getBBox] yMin]]
    if {$low > $south_y - $halo - $row_height && $low < $north_y + $engine_height + $halo} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [um $row_start] [um $low] $orient HORIZONTAL $row_sites [um $site_width]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $channel
tapcell -distance [setting TAPCELL_DISTANCE 25] -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo -row_min_width $channel

# ROUTING OVER THE ENGINES
# The top crosses an engine only on M7. M1 to M6 are blocked over each engine,
# short of its pin strip, so that wires still reach the pins from the spine.
set pin_reach 0.0
foreach term [[lindex $engines 0] getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
        set box [$term getBBox]
        set pin_reach [expr {max($pin_reach, [dbu [$box yMax]] - [dbu [$box yMin]])}]
    }
}
set pin_strip [expr {$pin_reach + [setting PIN_STRIP_CLEARANCE 0.2]}]
foreach inst $engines {
    lassign [macro_box $inst] lx ly ux uy
    if {[$inst getOrient] eq "R0"} {
        set uy [expr {$uy - $pin_strip}]
    } else {
        set ly [expr {$ly + $pin_strip}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [um $lx] [um $ly] [um $ux] [um $uy]
    }
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# PINS
# Header in on the west edge and header out on the east edge, both across the
# spine on M4. The lookup memory and instruction store ports are on the north
# edge over the middle of the die, lookup to the west of refill. The clock is
# at the middle of the south edge, with the APB ports to its west and the
# resets, scan enable and the top's scan ports to its east. Each engine's scan
# ports stand under its column.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found && $name ni $group} {
                lappend group $name
            }
        }
        foreach name [lsort -dictionary $group] {
            lappend found $name
        }
    }
    return $found
}

proc track_grid {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count pitch
    return [list [dbu $origin] [dbu $pitch]]
}

set taken {}
proc put_pin {name edge position} {
    if {$edge in {west east}} {
        set layer [setting PIN_LAYER_HORIZONTAL M4]
        lassign [track_grid $layer Y] origin pitch
    } else {
        set layer [setting PIN_LAYER_VERTICAL M5]
        lassign [track_grid $layer X] origin pitch
    }
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    while {"$edge [format %.3f $position]" in $::taken} {
        set position [expr {$position + $pitch}]
    }
    lappend ::taken "$edge [format %.3f $position]"
    set depth [setting PIN_DEPTH 0.384]
    switch $edge {
        west  { set location [list [expr {$depth / 2}] $position] }
        east  { set location [list [expr {$::die_width - $depth / 2}] $position] }
        south { set location [list $position [expr {$depth / 2}]] }
        north { set location [list $position [expr {$::die_height - $depth / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $depth 0.024] : [list 0.024 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Pins in a row at a fixed step, centred on a point.
proc pin_row {names edge centre step} {
    set position [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
    foreach name $names {
        put_pin $name $edge $position
        set position [expr {$position + $step}]
    }
}

set side_step [setting PIN_STEP_HORIZONTAL 0.144]
set edge_step [setting PIN_STEP_VERTICAL 0.192]
pin_row [ports_matching {header_in_valid header_in_ready header_in_last header_in_desc* header_in_data*}] west $spine_middle $side_step
pin_row [ports_matching {header_out_valid header_out_ready header_out_last header_out_desc* header_out_data*}] east $spine_middle $side_step

set lookup_pins [ports_matching {lookup_req_valid lookup_req_ready lookup_req_tag* lookup_req_addr* lookup_rsp_valid lookup_rsp_tag* lookup_rsp_data*}]
set refill_pins [ports_matching {refill_req_valid refill_req_ready refill_req_addr* refill_rsp_valid refill_rsp_data*}]
set north_gap [setting NORTH_PIN_GAP 2.0]
pin_row $lookup_pins north [expr {$middle - $north_gap / 2 - [llength $lookup_pins] * $edge_step / 2}] $edge_step
pin_row $refill_pins north [expr {$middle + $north_gap / 2 + [llength $refill_pins] * $edge_step / 2}] $edge_step

put_pin clk south $middle
set apb_pins [ports_matching {pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr apb_addr* apb_wdata* apb_rdata*}]
set control_pins [ports_matching {rst_n scan_en}]
set top_chains [setting SCAN_CHAINS 8]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    lappend control_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_row $apb_pins south [expr {$middle - 1.0 - [llength $apb_pins] * $edge_step / 2}] $edge_step
pin_row $control_pins south [expr {$middle + 1.0 + [llength $control_pins] * $edge_step / 2}] $edge_step

# Engine e owns chains 8 + 4e to 11 + 4e, whose ports stand under its column.
set engine_chains [setting ENGINE_SCAN_CHAINS 4]
foreach row [list $south_row $north_row] offset {-5.0 5.0} {
    foreach inst $row x $columns {
        set engine [lsearch -exact $engines $inst]
        set names {}
        for {set chain 0} {$chain < $engine_chains} {incr chain} {
            set port [expr {$top_chains + $engine_chains * $engine + $chain}]
            lappend names "scan_in\[$port\]" "scan_out\[$port\]"
        }
        pin_row $names south [expr {$x + $engine_width / 2.0 + $offset}] $edge_step
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# OUTLINE REPORT
set sizing [open $reports/2_floorplan_sizing.rpt w]
puts $sizing [format "engine                %8.3f x %7.3f um" $engine_width $engine_height]
puts $sizing [format "least die             %8.3f x %7.3f um" $least_width $least_height]
puts $sizing [format "derived die           %8.3f x %7.3f um" $derived_width $derived_height]
puts $sizing [format "die                   %8.3f x %7.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $sizing [format "end regions           %8.3f um" [lindex $columns 0]]
puts $sizing [format "channels              %s um" [lmap width $channels { format %.3f $width }]]
puts $sizing [format "spine                 %8.3f um (y %.3f to %.3f)" $spine $spine_bottom $spine_top]
puts $sizing [format "south and north gaps  %8.3f %8.3f um" $south_y [expr {$die_height - $north_y - $engine_height}]]
foreach inst $engines {
    lassign [macro_box $inst] lx ly ux uy
    puts $sizing [format "%-24s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] $lx $ly]
}
set total 0
foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks 0
    for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
        lassign [$grid getGridPatternY $pattern] origin count pitch
        set origin [dbu $origin]
        set pitch [dbu $pitch]
        incr tracks [expr {int(floor(($spine_top - $origin) / $pitch)) - int(ceil(($spine_bottom - $origin) / $pitch)) + 1}]
    }
    incr total $tracks
    puts $sizing [format "spine tracks on %s     %5d" $layer $tracks]
}
puts $sizing [format "spine tracks in all   %5d" $total]
close $sizing

foreach width $channels {
    if {$width > [setting CHANNEL_LIMIT 12]} {
        error "floorplan: a channel of $width um is wider than [setting CHANNEL_LIMIT 12] um"
    }
}

save_checkpoint 2_floorplan -def
report_design_size 2_floorplan
