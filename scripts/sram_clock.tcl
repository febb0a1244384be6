# ---------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock arrival and slew against the clk registers
# ---------------------------------------------------------------------------
# Usage: SIGNOFF_FOLDER=build/signoff CORNER=SS openroad -exit -no_splash
# -no_init -threads 1 scripts/sram_clock.tcl. Reads the sign-off run's final
# database, its parasitics and the func mode's effective SDC at CORNER. Each
# arrival is the mean of its early and late value, in ps. A bad input named
# by SRAM_CLOCK_CHANGE is sourced after the SDC, before anything is timed.

set folder $::env(SIGNOFF_FOLDER)
set corner $::env(CORNER)
set session $folder/timing/func/$corner
set spef $folder/parasitics/$corner.spef

foreach file [list $session/sta.tcl $session/effective.sdc $folder/layout/final.odb $spef] {
    if {![file readable $file]} {
        puts "sram_clock: cannot read $file"
        exit 1
    }
}

# Libraries of the sign-off session
# The session names the Liberty copies in the run folder that it was written
# for. They are read from SIGNOFF_FOLDER, which may be a copy of that folder.
set script [open $session/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries] ||
    ![regexp {set ::so::here "([^"]*)/timing/func/[^/"]*"} $text -> recorded]} {
    puts "sram_clock: no library list or run folder in $session/sta.tcl"
    exit 1
}
foreach library $libraries {
    if {[string first $recorded/ $library] == 0} {
        set library $folder/[string range $library [string length $recorded/] end]
    }
    if {![file readable $library]} {
        puts "sram_clock: cannot read $library"
        exit 1
    }
    read_liberty $library
}

read_db $folder/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $session/effective.sdc
if {[info exists ::env(SRAM_CLOCK_CHANGE)] && $::env(SRAM_CLOCK_CHANGE) ne ""} {
    source $::env(SRAM_CLOCK_CHANGE)
}
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd max

proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "clk"} continue
        set time [$path arrival]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
    }
    $paths finish
    if {$best eq ""} { return "" }
    return [expr {$best * 1e12}]
}

proc middle {pin} {
    set early [arrival $pin min]
    set late  [arrival $pin max]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} continue
    set time [middle $pin]
    if {$time ne ""} { lappend arrivals $time }
}
if {![llength $arrivals]} {
    puts "sram_clock: no register clock pin has a clk arrival"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers %d  mean %.1f  earliest %.1f  latest %.1f" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# SRAM clock pins
# Every pin that the macro's Liberty marks as a clock, on every macro of the
# block. The abstract calls rclk and wclk signal pins.
set srams 0
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr srams
    foreach lib_pin [get_lib_pins -quiet [$master getName]/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend clock_pins [get_pins [$inst getName]/[get_property $lib_pin name]]
        }
    }
}

# Slew is the late transition at the pin, rise and fall, in ps.
foreach pin $clock_pins {
    set time [middle $pin]
    if {$time eq ""} {
        puts "sram_clock: [get_full_name $pin] has no clk arrival"
        exit 1
    }
    set vertex [lindex [$pin vertices] 0]
    set rise [expr {[$vertex slew rise max] * 1e12}]
    set fall [expr {[$vertex slew fall max] * 1e12}]
    puts [format "%-45s  arrival %.1f  before the mean %.1f  slew %.2f  rise %.2f  fall %.2f" [get_full_name $pin] \
        $time [expr {$mean - $time}] [expr {max($rise, $fall)}] $rise $fall]
}
puts "sram_clock: $corner, [llength $clock_pins] clock pins on $srams SRAMs"
