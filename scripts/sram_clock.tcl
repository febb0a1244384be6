# ---------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock arrival against the clk registers
# ---------------------------------------------------------------------------
# Usage: SIGNOFF_FOLDER=build/signoff CORNER=SS openroad -exit -no_splash
# -no_init -threads 1 scripts/sram_clock.tcl. Reads the sign-off run's final
# database, its parasitics and the func mode's effective SDC at CORNER. Each
# arrival is the mean of its early and late value, in ps.

set folder $::env(SIGNOFF_FOLDER)
set corner $::env(CORNER)
set session $folder/timing/func/$corner

# Libraries of the sign-off session
set script [open $session/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    puts "sram_clock: no library list in $session/sta.tcl"
    exit 1
}
foreach library $libraries { read_liberty $library }

read_db $folder/layout/final.odb
set spef $folder/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $session/effective.sdc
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
foreach name {rclk wclk} {
    foreach pin [get_pins -hierarchical */u_macro/$name] {
        set time [middle $pin]
        if {$time eq ""} {
            puts "sram_clock: [get_full_name $pin] has no clk arrival"
            exit 1
        }
        puts [format "%-45s  arrival %.1f  before the mean %.1f  slew %.1f" [get_full_name $pin] $time \
            [expr {$mean - $time}] [get_property $pin slew_max]]
    }
}
