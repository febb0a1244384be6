# ---------------------------------------------------------------------------
# check_lef.tcl  Abstract LEF against the final database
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

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc corners {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Area of a box that a set of boxes covers, overlaps counted once
proc covered {boxes target} {
    lassign $target tx0 ty0 tx1 ty1
    set xs [list $tx0 $tx1]
    set ys [list $ty0 $ty1]
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $tx0)}]
        set y0 [expr {max($y0, $ty0)}]
        set x1 [expr {min($x1, $tx1)}]
        set y1 [expr {min($y1, $ty1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2}]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
                    break
                }
            }
        }
    }
    return $area
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
read_db $::env(LEF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

source flow/keepout_layers.tcl
set keepout_dbu [keepout_box $block]
set keepout     [lmap value $keepout_dbu { microns $value }]

# name -> {direction use {layer x0 y0 x1 y1} ...}
set database {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    dict set database [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The abstract is read statement by statement, and a statement that the
# reader does not know fails the check rather than being skipped.
set abstract {}
set obstructions {}
set unknown {}
set size {}
set origin {0 0}
set section top
set layer ""
set pin ""
set keywords {END PIN PORT LAYER RECT OBS MACRO DIRECTION USE SHAPE CLASS FOREIGN ORIGIN SIZE SYMMETRY SITE}

set file [open $::env(LEF_FILE)]
set text [read $file]
close $file
foreach statement [split [regsub -all {#[^\n]*} $text {}] ";"] {
    set words [string map {\{ ( \} )} [string trim $statement]]
    while {[llength $words]} {
        set keyword [lindex $words 0]
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - FOREIGN - CLASS - SYMMETRY - SITE - SHAPE - DATABASE {
                set words {}
            }
            UNITS {
                set words [lrange $words 1 end]
            }
            MACRO {
                set section macro
                set words [lrange $words 2 end]
            }
            ORIGIN {
                set origin [lrange $words 1 2]
                set words {}
            }
            SIZE {
                set size [list [lindex $words 1] [lindex $words 3]]
                set words {}
            }
            PIN {
                set pin [lindex $words 1]
                set section pin
                dict set abstract $pin [list "" SIGNAL {}]
                set words [lrange $words 2 end]
            }
            DIRECTION {
                dict set abstract $pin [lreplace [dict get $abstract $pin] 0 0 [lindex $words 1]]
                set words {}
            }
            USE {
                dict set abstract $pin [lreplace [dict get $abstract $pin] 1 1 [lindex $words 1]]
                set words {}
            }
            PORT {
                set words [lrange $words 1 end]
            }
            OBS {
                set section obs
                set words [lrange $words 1 end]
            }
            LAYER {
                set layer [lindex $words 1]
                set words {}
            }
            RECT {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                if {[llength $words] != 5 || ![string is double -strict $x0] || ![string is double -strict $y0] ||
                    ![string is double -strict $x1] || ![string is double -strict $y1]} {
                    lappend unknown "RECT [lrange $words 1 end]"
                    set words {}
                    continue
                }
                set box [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                if {$section eq "pin"} {
                    lassign [dict get $abstract $pin] direction use shapes
                    dict set abstract $pin [list $direction $use [lappend shapes $box]]
                } elseif {$section eq "obs"} {
                    dict lappend obstructions $layer [lrange $box 1 end]
                } else {
                    lappend unknown "RECT outside a pin or OBS"
                }
                set words {}
            }
            END {
                # A bare END closes a PORT or the OBS, and END NAME a pin, the
                # units, the macro or the library.
                set next [lindex $words 1]
                if {$next eq "" || $next in $keywords} {
                    if {$section eq "obs"} { set section macro }
                    set words [lrange $words 1 end]
                } else {
                    if {$section eq "pin" && $next eq $pin} { set section macro }
                    set words [lrange $words 2 end]
                }
            }
            default {
                lappend unknown $keyword
                set words {}
            }
        }
    }
}
judge lef/statements [expr {[llength $unknown] == 0 && [dict size $abstract] > 0}] \
    "[dict size $abstract] pins read; unknown: [lrange $unknown 0 4]"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
lassign $size lef_width lef_height
judge outline/size [expr {[llength $size] == 2 && abs($lef_width - $width) < 0.001 && abs($lef_height - $height) < 0.001}] \
    "SIZE $lef_width BY $lef_height, die $width x $height um"
judge outline/origin [expr {$origin eq {0 0} && $die_x0 == 0 && $die_y0 == 0}] "ORIGIN $origin"

# ---------------------------------------------------------------------------
# Pins against the database
# ---------------------------------------------------------------------------
set missing {}
set extra {}
foreach name [dict keys $database] {
    if {![dict exists $abstract $name]} { lappend missing $name }
}
foreach name [dict keys $abstract] {
    if {![dict exists $database $name]} { lappend extra $name }
}
judge pins/names [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[dict size $database] ports in the database; missing: [lrange $missing 0 4]; extra: [lrange $extra 0 4]"

set wrong_direction {}
set wrong_shape {}
set outside {}
dict for {name pin} $abstract {
    if {![dict exists $database $name]} continue
    lassign $pin direction use shapes
    lassign [dict get $database $name] io_type sig_type db_shapes
    if {$direction ne $io_type || $use ne $sig_type} {
        lappend wrong_direction "$name $direction $use"
    }
    set rounded [lsort [lmap box $shapes { list [lindex $box 0] {*}[lmap value [lrange $box 1 end] { format %.3f $value }] }]]
    set expected [lsort [lmap box $db_shapes { list [lindex $box 0] {*}[lmap value [lrange $box 1 end] { format %.3f $value }] }]]
    if {$rounded ne $expected} { lappend wrong_shape $name }
    foreach box $shapes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
            lappend outside [format "%s %s %.3f %.3f %.3f %.3f" $name $layer $x0 $y0 $x1 $y1]
        }
    }
}
judge pins/directions [expr {[llength $wrong_direction] == 0}] "wrong: [lrange $wrong_direction 0 4]"
judge pins/shapes [expr {[llength $wrong_shape] == 0}] \
    "[llength $wrong_shape] pins differ from the database: [lrange $wrong_shape 0 4]"
judge pins/inside [expr {[llength $outside] == 0}] "pin shapes beyond the outline: [lrange $outside 0 4]"

# ---------------------------------------------------------------------------
# Pin edges and layers
# ---------------------------------------------------------------------------
# The floorplan puts the streams on the side edges on the horizontal pin
# layers, and the register port, clocks, resets and test pins on the north
# edge on M5.
proc edge_of {shapes} {
    global die_x0 die_y0 die_x1 die_y1
    set distances {}
    foreach box $shapes {
        lassign $box layer x0 y0 x1 y1
        lappend distances west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                          south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]
    }
    lassign [lsort -real -stride 2 -index 1 $distances] edge distance
    return [expr {$distance <= 0.001 ? $edge : "none"}]
}

set groups {
    voxel_*     west  {M4 M6}
    acc_in_*    east  {M4 M6}
    acc_out_*   east  {M4 M6}
    cfg_*       north {M5}
    clk         north {M5}
    reg_clk     north {M5}
    rst_n       north {M5}
    reg_rst_n   north {M5}
    scan_*      north {M5}
    test_mode   north {M5}
}
set grouped {}
set acc_lowest 1e9
foreach {pattern edge layers} $groups {
    set wrong {}
    set count 0
    dict for {name pin} $abstract {
        if {![string match $pattern $name] || [lindex $pin 1] ni {SIGNAL CLOCK}} continue
        incr count
        dict set grouped $name 1
        set shapes [lindex $pin 2]
        set side [edge_of $shapes]
        if {$side ne $edge} { lappend wrong "$name $side" }
        foreach box $shapes {
            if {[lindex $box 0] ni $layers} { lappend wrong "$name [lindex $box 0]" }
            if {$edge eq "east"} { set acc_lowest [expr {min($acc_lowest, [lindex $box 2])}] }
        }
    }
    judge pins/$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins, target $edge edge on [join $layers { or }]; wrong: [lrange $wrong 0 4]"
}

set loose {}
dict for {name pin} $abstract {
    if {[lindex $pin 1] in {POWER GROUND} || [dict exists $grouped $name]} continue
    lappend loose $name
}
judge pins/grouped [expr {[llength $loose] == 0}] "signal pins in no group: [lrange $loose 0 4]"

judge pins/above_keepout [expr {$acc_lowest >= [lindex $keepout 3]}] \
    [format "lowest east pin at %.3f um, keep-out up to %.3f um" $acc_lowest [lindex $keepout 3]]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $abstract $net]} {
        judge supply/$net 0 "no pin"
        continue
    }
    lassign [dict get $abstract $net] direction lef_use shapes
    set layers [lsort -unique [lmap box $shapes { lindex $box 0 }]]
    judge supply/$net [expr {$lef_use eq $use && $layers eq {M8 M9}}] \
        "USE $lef_use, [llength $shapes] shapes on [join $layers {, }], target $use on M8 and M9"
}

# ---------------------------------------------------------------------------
# Obstruction outside the keep-out
# ---------------------------------------------------------------------------
set die          [list $die_x0 $die_y0 $die_x1 $die_y1]
set keepout_area [covered [list $keepout] $keepout]
set outside_area [expr {[covered [list $die] $die] - $keepout_area}]
set top_level    [[$tech findLayer M9] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} continue
    set name  [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set area  [expr {[covered $boxes $die] - [covered $boxes $keepout]}]
    judge obstruction/$name [expr {$area >= $outside_area - 1e-6}] \
        [format "covers %.1f of %.1f um2 of the die outside the keep-out" $area $outside_area]
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
# The chip's thermal monitor takes the keep-out, so the abstract leaves every
# layer below M5 open there, cells' layers and cuts included, and obstructs
# each layer on which the block has a shape in the keep-out.
set drawn  [keepout_layers $block $keepout_dbu]
set lowest [[$tech findLayer M5] getNumber]

set pinned {}
dict for {name pin} $abstract {
    foreach box [lindex $pin 2] {
        lassign $box layer x0 y0 x1 y1
        if {[covered [list [list $x0 $y0 $x1 $y1]] $keepout] > 0} { dict lappend pinned $layer $name }
    }
}

set groups {cuts {} cell_layers {}}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] >= $lowest} continue
    set name   [$layer getName]
    set boxes  [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set area   [covered $boxes $keepout]
    set pins   [expr {[dict exists $pinned $name] ? [dict get $pinned $name] : {}}]
    set detail [format "obstruction on %.1f of %.1f um2, %d pin shapes" $area $keepout_area [llength $pins]]
    set open   [expr {$area == 0 && [llength $pins] == 0}]
    switch [$layer getType] {
        ROUTING { judge keepout/open/$name $open $detail }
        CUT     { dict lappend groups cuts [list $name $open $area [llength $pins]] }
        default { dict lappend groups cell_layers [list $name $open $area [llength $pins]] }
    }
}
dict for {group results} $groups {
    set names  [lmap result $results { lindex $result 0 }]
    set closed [lmap result [lsearch -all -inline -index 1 $results 0] { format "%s %.1f um2 %d pins" {*}[lreplace $result 1 1] }]
    judge keepout/open/$group [expr {[llength $results] > 0 && [llength $closed] == 0}] \
        "[join $names {, }]; not open: [expr {[llength $closed] ? [join [lrange $closed 0 4] {; }] : {none}}]"
}

foreach name $drawn {
    if {[[$tech findLayer $name] getType] ne "ROUTING"} continue
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set area  [covered $boxes $keepout]
    judge keepout/closed/$name [expr {$area >= $keepout_area - 1e-6}] \
        [format "the block draws on %s in the keep-out, obstruction on %.1f of %.1f um2" $name $area $keepout_area]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "check_lef: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
