# ---------------------------------------------------------------------------
# check_shift_sdc.tcl  Scan chains timed by a delivered shift SDC
# ---------------------------------------------------------------------------
set failures 0
set passes   0

proc judge {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS  $name  $detail"
    } else {
        incr failures
        puts "FAIL  $name  $detail"
    }
}

proc finish {} {
    global failures passes
    puts "check_shift_sdc: $passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

proc listed {label items} {
    if {![llength $items]} { return "" }
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown ... }
    return ", $label: [join $shown {, }]"
}

# Runs a script with the timer's messages copied to a file, and returns its
# error, if any, and the warnings that it printed.
proc run_logged {script} {
    set channel [file tempfile path]
    close $channel
    log_begin $path
    set failed [catch {uplevel 1 $script} message]
    log_end
    set file [open $path]
    set warnings [lsearch -all -inline -regexp [split [read $file] \n] {^Warning}]
    close $file
    file delete $path
    set errors [expr {$failed ? [list $message] : {}}]
    return [list $errors $warnings]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set unset {}
foreach name {SHIFT_SDC NETLIST CORNER FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { lappend unset $name }
}
set tags {slow SS typical TT fast FF}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {[llength $unset] || ![dict exists $tags $corner]} {
    judge inputs 0 "unset: [join $unset {, }], corner '$corner' (slow, typical or fast)"
    finish
}

set sdc     $::env(SHIFT_SDC)
set netlist $::env(NETLIST)
set design  [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "render_engine"}]
judge inputs 1 "$sdc on $netlist ($design) at the $corner corner"

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
# The platform's NLDM lists of the corner for LVT, RVT and SLVT, with the
# SRAM model that flow/config.mk adds.
set tag [dict get $tags $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    foreach {group release suffix} {
        AO 211120 lib.gz  INVBUF 220122 lib.gz  OA 211120 lib.gz  SEQ 220123 lib  SIMPLE 211120 lib.gz
    } {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.$suffix
    }
}
lappend libraries $library_dir/fakeregfile_128x64.lib

# The kit's SIMPLE libraries put timing groups on output pins, which the
# timer skips with warning 1212 on every read.
suppress_msg 1212

set unread {}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library}]} {
        lappend unread [file tail $library]
    }
}
judge liberty [expr {![llength $unread]}] \
    "[expr {[llength $libraries] - [llength $unread]}] of [llength $libraries] files read[listed unread $unread]"
if {[llength $unread]} finish

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
if {![file readable $netlist]} {
    judge netlist 0 "$netlist cannot be read"
    finish
}
lassign [run_logged {
    read_verilog $netlist
    link_design $design
}] errors warnings
judge netlist [expr {![llength $errors] && ![llength $warnings]}] \
    "$design [expr {[llength $errors] ? "not linked" : "linked"}][listed error $errors][listed warnings $warnings]"
if {[llength $errors]} finish

# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------
# Read as a chip reads it. A warning, such as a pin that the netlist lacks,
# fails the check, because the command that names it is lost in part.
if {![file readable $sdc]} {
    judge sdc/read 0 "$sdc cannot be read"
    finish
}
lassign [run_logged { read_sdc $sdc }] errors warnings
judge sdc/read [expr {![llength $errors]}] \
    "[file tail $sdc] [expr {[llength $errors] ? "stopped" : "read"}][listed error $errors]"
judge sdc/warnings [expr {![llength $warnings]}] "warnings: [llength $warnings][listed first $warnings]"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set flops      [all_registers -cells -edge_triggered]
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
set scan_count [llength $scan_flops]
judge scan/flops [expr {$scan_count > 0}] "$scan_count scan flops (SDFH*) of [llength $flops] flops"
if {!$scan_count} finish

# ---------------------------------------------------------------------------
# Timed pins
# ---------------------------------------------------------------------------
# An untimed pin reads INF. No parasitics are read, because they change a
# slack but not whether there is one.
proc timed {object} {
    foreach property {slack_max slack_min} {
        set slack [get_property $object $property]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} { return 0 }
    }
    return 1
}

proc clocked {pin} {
    foreach property {arrival_max_rise arrival_min_rise} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e20} { return 0 }
    }
    return 1
}

set scan_pins  {}
set untimed_si {}
set untimed_d  {}
foreach flop $scan_flops {
    set name [get_full_name $flop]
    foreach pin [get_pins -of_objects $flop] {
        dict set scan_pins $name [get_property $pin lib_pin_name] $pin
    }
    if {![timed [dict get $scan_pins $name SI]]} { lappend untimed_si $name }
    if {![timed [dict get $scan_pins $name D]]}  { lappend untimed_d  $name }
}

set scan_outputs [get_ports -quiet scan_out*]
set untimed_outputs {}
foreach port $scan_outputs {
    if {![timed $port]} { lappend untimed_outputs [get_full_name $port] }
}

# Arrivals are read only after slacks, because this sta crashes on an
# arrival asked for before it has searched the design.
set unclocked {}
dict for {name pins} $scan_pins {
    if {![clocked [dict get $pins CLK]]} { lappend unclocked $name }
}

set clocked_count [expr {$scan_count - [llength $unclocked]}]
set si_count      [expr {$scan_count - [llength $untimed_si]}]
set d_count       [expr {$scan_count - [llength $untimed_d]}]
set output_count  [expr {[llength $scan_outputs] - [llength $untimed_outputs]}]

judge scan/clock [expr {$clocked_count == $scan_count}] \
    "$clocked_count of $scan_count take a rising clock edge at CLK[listed without $unclocked]"
judge scan/si [expr {$si_count == $scan_count}] \
    "$si_count of $scan_count SI pins timed for setup and hold[listed untimed $untimed_si]"
judge scan/scan_out [expr {[llength $scan_outputs] && $output_count == [llength $scan_outputs]}] \
    "$output_count of [llength $scan_outputs] scan_out ports timed[listed untimed $untimed_outputs]"

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------
puts [format "count  %-16s %6d" flops          [llength $flops]]
puts [format "count  %-16s %6d" scan_flops     $scan_count]
puts [format "count  %-16s %6d" scan_clocked   $clocked_count]
puts [format "count  %-16s %6d" scan_si_timed  $si_count]
puts [format "count  %-16s %6d" scan_d_timed   $d_count]
puts [format "count  %-16s %6d of %d" scan_out_timed $output_count [llength $scan_outputs]]

finish
