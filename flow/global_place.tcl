source flow/common.tcl
load_checkpoint 4_scan_swap
set block [ord::get_db_block]
set db [ord::get_db]
apply_dont_use
set_layer_range

# PLACEMENT
# scan_en is left unbuffered here. Its tree is built by location once the
# chains are stitched.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 1
global_placement -timing_driven -density [setting PLACE_DENSITY 0.62] -overflow [setting GPL_OVERFLOW 0.1]

# SPARE CELLS
# Spares for later functional changes are spread over the core in small
# clusters, each gate's inputs tied low by the cluster's own tie cell. The
# gates and ties are dont_touch. The flops hang on the clock, so that no
# register is left unclocked, and are not dont_touch, because a dont_touch
# flop stops the clock tree builder.
set cluster_cells {
    NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set total [llength [$block getInsts]]
set clock_net [[$block findBTerm clk] getNet]
set clusters [expr {int(ceil([setting SPARE_FRACTION 0.005] * $total / [llength $cluster_cells]))}]
lassign [core_box] core_lx core_ly core_ux core_uy
set columns [expr {int(ceil(sqrt($clusters * 1.5)))}]
set rows [expr {int(ceil(double($clusters) / $columns))}]
set step_x [expr {($core_ux - $core_lx) / $columns}]
set step_y [expr {($core_uy - $core_ly) / $rows}]
set placed 0
set spares 0
for {set row 0} {$row < $rows && $placed < $clusters} {incr row} {
    for {set column 0} {$column < $columns && $placed < $clusters} {incr column} {
        set x [expr {$core_lx + ($column + 0.5) * $step_x}]
        set y [expr {$core_ly + ($row + 0.5) * $step_y}]
        while {[inside_macro $x $y 2.0]} {
            set x [expr {$x + 1.0}]
        }
        set name spare_${row}_${column}
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $low
        $tie setLocation [um $x] [um $y]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set offset 0.5
        foreach cell $cluster_cells {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${name}_[string tolower [lindex [split $cell _] 0]]]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] eq "CLOCK" || ([$master isSequential] && [$mterm getName] eq "CLK")} {
                    $term connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $term connect $low
                }
            }
            $inst setLocation [um [expr {$x + $offset}]] [um $y]
            $inst setPlacementStatus PLACED
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [dbu [$master getWidth]] + 0.2}]
            incr spares
        }
        $low setDoNotTouch 1
        incr placed
    }
}
global_connect
puts "spare cells: $spares in $placed clusters"

report_design_size 5_global_place
save_checkpoint 5_global_place
