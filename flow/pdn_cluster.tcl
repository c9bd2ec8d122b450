source flow/common.tcl
load_checkpoint 2_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD and VSS bumps each stand on a square grid of BUMP_PITCH, the VSS grid
# offset by half a pitch both ways, centred on the die.
set die [$block getDieArea]
set die_width [dbu [$die xMax]]
set die_height [dbu [$die yMax]]
set bump_pitch [setting BUMP_PITCH 50]
set pad [setting BUMP_PAD 16]
set half_pitch [expr {$bump_pitch / 2.0}]
set bump_columns [expr {int(floor(($die_width - $pad) / $half_pitch))}]
set bump_rows [expr {int(floor(($die_height - $pad) / $half_pitch))}]
set bump_x0 [expr {($die_width - $bump_columns * $half_pitch) / 2.0}]
set bump_y0 [expr {($die_height - $bump_rows * $half_pitch) / 2.0}]
set bumps {}
for {set column 0} {$column <= $bump_columns} {incr column} {
    for {set row 0} {$row <= $bump_rows} {incr row} {
        if {$column % 2 == 0 && $row % 2 == 0} {
            lappend bumps [list VDD [expr {$bump_x0 + $column * $half_pitch}] [expr {$bump_y0 + $row * $half_pitch}]]
        } elseif {$column % 2 == 1 && $row % 2 == 1} {
            lappend bumps [list VSS [expr {$bump_x0 + $column * $half_pitch}] [expr {$bump_y0 + $row * $half_pitch}]]
        }
    }
}

# CORE GRID
# M1 and M2 rails along the rows of the spine, the end regions and the middle
# of the margins are tied straight up to M7 straps, which also cross every
# engine. The M7 pitch is below the narrowest row piece, so every piece meets
# straps of both nets. M8 and M9 form the mesh under the bumps. Their pitch is
# an eighth of the bump pitch, placed so that three straps of a bump's own net
# run under every pad.
set m7_pitch [setting PDN_M7_PITCH 5.4]
set m7_width [setting PDN_M7_WIDTH 0.544]
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_width [setting PDN_MESH_WIDTH 1.6]
set core [$block getCoreArea]
set m9_offset [expr {fmod($bump_x0 - $mesh_pitch / 4.0 - [dbu [$core xMin]] + 2 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $mesh_pitch / 4.0 - [dbu [$core yMin]] + 2 * $mesh_pitch, $mesh_pitch)}]
define_pdn_grid -name top -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M7 straps are not snapped to the routing tracks: on the 594 um die the
# snapped set widened the last four straps to 0.76 and 0.8 um, over the
# layer's 0.64 um limit (M7.W.2).
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [setting PDN_M7_OFFSET 1.0] -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Cuts between M6 and M7 are spread to 0.078 um, because pdngen's default V6
# spacing is below the kit's rule. The stack from the rails to M7 has a V6 too.
# The M8 to M9 cuts are spread to 0.114 um, because the default array fails the
# kit's wire rules in GDS.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRIDS
# The M7 straps join each engine's M6 supply pins.
define_pdn_grid -name engine -macro -cells npc_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen
global_connect

# FEED POINTS
# Each bump feeds its net at points on the M9 straps of that net under its pad.
proc m9_straps {net} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend found [list [dbu [$wire xMin]] [dbu [$wire xMax]] [dbu [$wire yMin]] [dbu [$wire yMax]]]
        }
    }
    return $found
}

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set point_step [setting BUMP_POINT_STEP 4.0]
set sources [open $results/power_sources.toml w]
set bump_file [open $reports/3_pdn_bumps.rpt w]
foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        set count 0
        foreach strap $straps($net) {
            lassign $strap lx ux ly uy
            set centre [expr {($lx + $ux) / 2.0}]
            if {abs($centre - $x) > $pad / 2.0} {
                continue
            }
            for {set dy [expr {-$pad / 2.0 + $point_step / 2.0}]} {$dy < $pad / 2.0} {set dy [expr {$dy + $point_step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
                incr count
            }
        }
        if {!$count} {
            error "pdn: no $net strap under the bump at $x $y"
        }
        puts $bump_file [format "%s %8.3f %8.3f %3d points" $net $x $y $count]
    }
    puts $sources "power.sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources
close $bump_file

save_checkpoint 3_pdn -def
check_power_grid -net VDD
check_power_grid -net VSS
