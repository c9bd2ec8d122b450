read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# The supply grid covers the core on M5 and M6, so it is left out. A heat
# map, such as the placement's estimated congestion, is drawn over the
# layout when one is named.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists env(PICTURE_HEATMAP)] && $env(PICTURE_HEATMAP) ne ""} {
    lappend options -display_option [list "Heat Maps/$env(PICTURE_HEATMAP)" true]
}
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $env(PICTURE_PNG)
