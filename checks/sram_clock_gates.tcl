if {![info exists env(CHECK_SOURCE)]} {
    puts "FAIL SRAM clock gates: CHECK_SOURCE names no database"
    exit 1
}
if {[catch {read_db $env(CHECK_SOURCE)} message]} {
    puts "FAIL SRAM clock gates: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "FAIL SRAM clock gates: $env(CHECK_SOURCE) holds no block"
    exit 1
}
set pattern [expr {[info exists env(SRAM_MASTERS)] ? $env(SRAM_MASTERS) : "fakeram*"}]
set clock_pin [expr {[info exists env(SRAM_CLOCK_PIN)] ? $env(SRAM_CLOCK_PIN) : "clk"}]

# GATE OF EACH SRAM
# The clock pin's net holds the pin and one driver, the output of a clock
# gate, and nothing else: a tree buffer or a second load on that net would
# clock the SRAM around its gate or share the gate with other sinks.
set srams 0
set faults 0
set gates {}
foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        continue
    }
    incr srams
    set term [$inst findITerm $clock_pin]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$net eq "NULL"} {
        puts "FAULT [$inst getName]/$clock_pin is on no net"
        incr faults
        continue
    }
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        } else {
            incr loads
        }
    }
    set ports [llength [$net getBTerms]]
    if {[llength $drivers] != 1 || $loads != 1 || $ports != 0} {
        puts "FAULT [$inst getName]/$clock_pin: net [$net getName] has [llength $drivers] drivers, $loads loads, $ports ports"
        incr faults
        continue
    }
    set gate [[lindex $drivers 0] getInst]
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master] || [[[lindex $drivers 0] getMTerm] getName] ne "GCLK"} {
        puts "FAULT [$inst getName]/$clock_pin is driven by [$gate getName] ($master), not by a clock gate"
        incr faults
        continue
    }
    if {[$gate getName] in $gates} {
        puts "FAULT [$inst getName]/$clock_pin shares the gate [$gate getName]"
        incr faults
        continue
    }
    lappend gates [$gate getName]
    puts [format "GATE %-32s %-44s %s" [$inst getName] [$gate getName] $master]
}
if {$srams == 0} {
    puts "FAIL SRAM clock gates: no instance of $pattern in $env(CHECK_SOURCE)"
    exit 1
}
puts "SRAMS $srams FAULTS $faults"
exit [expr {$faults > 0}]
