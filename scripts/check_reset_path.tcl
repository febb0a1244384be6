# ---------------------------------------------------------------------------
# check_reset_path.tcl  Reset assertion path against its 250 ps bound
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

set bound_ps  $::env(RESET_PATH_PS)
set database  $::env(RESET_PATH_DB)
set spef      $::env(RESET_PATH_SPEF)
set views     $::env(RESET_PATH_VIEWS)
set resets    {rst_n reg_rst_n}
set retimed   {core_retimed_n core_reg_retimed_n reg_retimed_n}

# ---------------------------------------------------------------------------
# Bound in the delivered functional SDCs
# ---------------------------------------------------------------------------
# Every set_max_delay that starts at a reset port must be at most the bound.
foreach corner {slow typical fast} {
    set name  render_engine_func_$corner.sdc
    set path  $views/$name
    if {![file readable $path]} {
        judge bound/$corner 0 "$path cannot be read"
        continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    set statement ""
    foreach line [split $text \n] {
        append statement $line \n
        if {[regexp {\\\n$} $statement] || ![info complete $statement]} continue
        set command $statement
        set statement ""
        if {![string match "set_max_delay *" $command]} continue
        regsub {\-comment \{[^\}]*\}} $command {} command
        set ports [concat {*}[lmap {all names} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {set names}]]
        if {![llength [lmap port $ports {if {$port ni $resets} continue; set port}]]} continue
        while {[regsub -all {\[[^\[\]]*\]} $command {} command]} {}
        set value [lsearch -inline -regexp [string map {\\ " "} $command] {^[0-9]+(\.[0-9]+)?$}]
        if {$value eq ""} {
            judge bound/$corner 0 "unparsed: [string range $command 0 80]"
            continue
        }
        lappend values $value
    }
    if {![llength $values]} {
        judge bound/$corner 0 "$name bounds no path from $resets"
    } else {
        set worst [tcl::mathfunc::max {*}$values]
        judge bound/$corner [expr {$worst <= $bound_ps}] "set_max_delay from the resets $values ps, bound $bound_ps ps"
    }
}

# ---------------------------------------------------------------------------
# Path at the slow corner
# ---------------------------------------------------------------------------
# The delivered slow SDC gives clocks and derates. The check bounds the path
# from each reset through the synchronizer's clear to the first retiming flop
# itself, so the figure does not rest on the SDC's own bound.
set missing {}
foreach file [list $database $spef] {
    if {![file exists $file]} { lappend missing $file }
}
judge inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: $missing" : "database and SPEF found"}]
if {[llength $missing]} {
    puts "check_reset_path: $passes passed, $failures failed"
    exit 1
}

read_db $database
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_spef $spef
set ::sta_preset_clear_arcs_enabled 1
read_sdc $views/render_engine_func_slow.sdc

set endpoints {}
foreach flop $retimed {
    set cells [get_cells -quiet "${flop}\$*"]
    if {[llength $cells] != 1} {
        judge path/$flop 0 "[llength $cells] cells match ${flop}\$*"
        continue
    }
    lappend endpoints $flop [get_pins -of_objects $cells -filter "lib_pin_name == D"]
}
foreach {flop pin} $endpoints {
    set_max_delay $bound_ps -ignore_clock_latency -from [get_ports $resets] -to $pin
}
foreach {flop pin} $endpoints {
    set paths [find_timing_paths -from [get_ports $resets] -to $pin -path_delay max]
    if {![llength $paths]} {
        judge path/$flop 0 "no path from the resets reaches [get_full_name $pin]"
        continue
    }
    set path     [lindex $paths 0]
    set arrival  [sta::time_sta_ui [$path data_arrival_time]]
    set setup    [sta::time_sta_ui [$path margin]]
    set slack    [sta::time_sta_ui [$path slack]]
    set start    [get_full_name [[[$path path] start_path] pin]]
    judge path/$flop [expr {$slack >= 0}] [format "from %s %.1f ps, setup %.1f ps, bound %s ps, slack %.1f ps" \
        $start $arrival $setup $bound_ps $slack]
}

puts "check_reset_path: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
