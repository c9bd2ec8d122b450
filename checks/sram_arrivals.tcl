source flow/common.tcl
set stage [setting CHECK_STAGE 11_final]
set clock_tree_built 1
load_checkpoint $stage {ss}
if {![file exists $results/$stage.spef]} {
    puts "FAIL SRAM arrivals: no $results/$stage.spef"
    exit 1
}
read_spef $results/$stage.spef

# REGISTERS
# Rising-edge arrival at SS at every flop's clock pin, gates and SRAMs apart.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $arrivals] == 0} {
    puts "FAIL SRAM arrivals: no register on clk"
    exit 1
}
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "REGISTERS %d mean %.1f earliest %.1f latest %.1f" [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end]]

# SRAM PINS AND THEIR GATES
set srams 0
foreach inst [block_macros] {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] == 0} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        puts "FAIL SRAM arrivals: [$inst getName]/clk has no clock gate"
        exit 1
    }
    set gate_clock [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == CLK"]
    puts [format "SRAM %-32s pin %.1f slew %.1f gate %.1f offset %+.1f" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
        [get_property $gate_clock arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    incr srams
}
if {$srams == 0} {
    puts "FAIL SRAM arrivals: no SRAM clock pin in $stage"
    exit 1
}
puts "SRAMS $srams"
