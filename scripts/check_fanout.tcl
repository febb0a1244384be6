# ---------------------------------------------------------------------------
# check_fanout.tcl  Sinks of every scan register, at most 24
# ---------------------------------------------------------------------------
# Usage: openroad -exit -no_splash -no_init scripts/check_fanout.tcl with
# FANOUT_DB set to a database. Sinks are counted at the ends of buffer and
# inverter trees, scan links included.

set limit 24
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            incr count [sink_count $output]
        }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set registers 0
set worst     0
set over      {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr registers
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set sinks [sink_count $net]
    set worst [expr {max($worst, $sinks)}]
    if {$sinks > $limit} {
        lappend over "[$inst getName] $sinks"
    }
}

if {$registers == 0} {
    puts "FANOUT FAIL: no scan register in $::env(FANOUT_DB)"
    exit 1
}
foreach line [lrange $over 0 19] {
    puts "over: $line"
}
if {[llength $over] > 0} {
    puts "FANOUT FAIL: [llength $over] of $registers registers drive more than $limit sinks, worst $worst"
    exit 1
}
puts "FANOUT PASS: $registers registers, worst $worst sinks, limit $limit"
