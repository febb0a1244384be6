# ---------------------------------------------------------------------------
# check_sram_clock.tcl  SRAM clock pin slew on the sign-off run
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/check_sram_clock.tcl [--change FILE] SIGNOFF_FOLDER
# [CORNER ...]. Each corner (TT, SS and FF unless given) is read by
# scripts/sram_clock.tcl in an OpenROAD session of its own, on one thread.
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

set change ""
if {[lindex $argv 0] eq "--change"} {
    set change [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 1 || [string match -* [lindex $argv 0]]} {
    puts "usage: tclsh scripts/check_sram_clock.tcl \[--change FILE\] SIGNOFF_FOLDER \[CORNER ...\]"
    exit 2
}
set folder  [lindex $argv 0]
set corners [lrange $argv 1 end]
if {![llength $corners]} { set corners {TT SS FF} }

set root    [file dirname [file dirname [file normalize [info script]]]]
set session $root/scripts/sram_clock.tcl
set logs    [file dirname [file normalize $folder]]/ownchecks/sram_clock
file mkdir $logs

# ---------------------------------------------------------------------------
# Expected pins
# ---------------------------------------------------------------------------
# Each lane has a slice RAM and a ray RAM, and each RAM a read and a write
# clock. A pin is named by its RAM and clock, for example ray0/rclk.
set lanes 2
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach memory {slice ray} {
        foreach clock {rclk wclk} { lappend expected $memory$lane/$clock }
    }
}

# Sign-off's clocks check holds the register clock pins to 60 ps at the
# typical corner and leaves the SRAM clock pins out. They are held to the
# same limit here. The other corners are reported without a limit.
set limit        60.0
set limit_corner TT

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# corner -> label -> {name slew rise fall}
set figures [dict create]
set number {-?[0-9]+(?:\.[0-9]+)?}

foreach corner $corners {
    set missing {}
    foreach file [list $folder/layout/final.odb $folder/parasitics/$corner.spef \
                       $folder/timing/func/$corner/sta.tcl $folder/timing/func/$corner/effective.sdc] {
        if {![file readable $file]} { lappend missing $file }
    }
    if {$change ne "" && ![file readable $change]} { lappend missing $change }
    if {[llength $missing]} {
        judge session/$corner 0 "cannot read [join $missing {, }]"
        continue
    }

    set log $logs/$corner[expr {$change eq "" ? "" : "_[file rootname [file tail $change]]"}].log
    set ::env(SIGNOFF_FOLDER)    $folder
    set ::env(CORNER)            $corner
    set ::env(SRAM_CLOCK_CHANGE) $change
    set start [clock seconds]
    set status 0
    if {[catch {exec openroad -exit -no_splash -no_init -threads 1 $session >& $log} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
    }
    set seconds [expr {[clock seconds] - $start}]

    # Only the session's own lines are read, and every one of them must parse.
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set unparsed {}
    set errors {}
    set summary ""
    foreach line $lines {
        if {[regexp "^(\\S+)\\s+arrival ($number)\\s+before the mean ($number)\\s+slew ($number)\\s+rise ($number)\\s+fall ($number)\$" \
                $line -> name arrival before slew rise fall]} {
            lappend pins [list $name $slew $rise $fall]
        } elseif {[regexp {^sram_clock: (\S+), (\d+) clock pins on (\d+) SRAMs$} $line -> done_corner count srams]} {
            set summary [list $done_corner $count $srams]
        } elseif {[regexp {^sram_clock: (.*)$} $line -> text] || [regexp {^(Error|\[ERROR).*$} $line text]} {
            lappend errors $text
        } elseif {[regexp {arrival|before the mean|^registers } $line] &&
                  ![regexp "^registers \\d+  mean $number  earliest $number  latest $number\$" $line]} {
            lappend unparsed $line
        }
    }
    if {$status ne "0" || [llength $errors] || [llength $unparsed] || $summary eq ""} {
        set detail "exit $status"
        if {[llength $errors]} { append detail ", [lindex $errors 0]" }
        if {[llength $unparsed]} { append detail ", unparsed: [lindex $unparsed 0]" }
        if {$summary eq ""} { append detail ", no closing line" }
        judge session/$corner 0 "$detail (log $log)"
        continue
    }
    lassign $summary done_corner count srams
    judge session/$corner [expr {$done_corner eq $corner && $count == [llength $pins]}] \
        "[llength $pins] clock pins on $srams SRAMs read in $seconds s (log $log)"

    # Pins against the expected set
    set found [dict create]
    set extra {}
    set repeated {}
    foreach pin $pins {
        lassign $pin name slew rise fall
        if {![regexp {(\d+)\D*/u_(slice|ray)_ram/.*/(\w+)$} $name -> lane memory clock] ||
            "$memory$lane/$clock" ni $expected} {
            lappend extra $name
            continue
        }
        set label $memory$lane/$clock
        if {[dict exists $found $label]} { lappend repeated $label }
        dict set found $label $pin
    }
    set absent [lmap label $expected { expr {[dict exists $found $label] ? [continue] : $label} }]
    set detail "[dict size $found] of the [llength $expected] expected"
    if {[llength $absent]}   { append detail ", missing: $absent" }
    if {[llength $extra]}    { append detail ", unexpected: [lrange $extra 0 4]" }
    if {[llength $repeated]} { append detail ", found twice: $repeated" }
    judge pins/$corner [expr {![llength $absent] && ![llength $extra] && ![llength $repeated]}] $detail
    dict set figures $corner $found
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
if {$limit_corner ni $corners} {
    judge slew/$limit_corner 0 "not among the corners read: $corners"
}
foreach corner $corners {
    if {![dict exists $figures $corner]} {
        judge slew/$corner 0 "no figures, the session failed"
        continue
    }
    set found [dict get $figures $corner]
    if {$corner eq $limit_corner} {
        foreach label $expected {
            if {![dict exists $found $label]} {
                judge slew/$corner/$label 0 "no slew, the pin was not found"
                continue
            }
            lassign [dict get $found $label] name slew rise fall
            judge slew/$corner/$label [expr {$rise > 0 && $fall > 0 && $slew <= $limit}] \
                [format "%.2f ps (rise %.2f, fall %.2f) at %s, at most %.0f" $slew $rise $fall $name $limit]
        }
        continue
    }
    if {![dict size $found]} {
        judge slew/$corner 0 "no SRAM clock pin found"
        continue
    }
    set worst {}
    set flat {}
    dict for {label pin} $found {
        lassign $pin name slew rise fall
        if {$rise <= 0 || $fall <= 0} { lappend flat $label }
        if {![llength $worst] || $slew > [lindex $worst 1]} { set worst [list $label $slew] }
    }
    set detail [format "worst %.2f ps at %s, reported without a limit" [lindex $worst 1] [lindex $worst 0]]
    if {[llength $flat]} { append detail ", no slew at $flat" }
    judge slew/$corner [expr {![llength $flat]}] $detail
}

# Figures table
puts "      SRAM clock pin slew in ps, the worse of late rise and fall"
puts [format "      %-12s  %-41s%s" pin name [join [lmap corner $corners { format %8s $corner }] ""]]
foreach label $expected {
    set name ""
    set row ""
    foreach corner $corners {
        if {[dict exists $figures $corner $label]} {
            lassign [dict get $figures $corner $label] name slew
            append row [format %8.2f $slew]
        } else {
            append row [format %8s -]
        }
    }
    puts [format "      %-12s  %-41s%s" $label $name $row]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "check_sram_clock: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
