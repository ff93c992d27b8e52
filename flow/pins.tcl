source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] pin_order.tcl]
read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach edge {south west} {
    foreach name $pin_order($edge) {
        if {$name ni $ports} { error "pins: $name in the $edge pin order is no port" }
    }
}
foreach name $ports {
    if {$name ni [concat $pin_order(south) $pin_order(west)]} { error "pins: port $name has no place in the pin order" }
}

# Puts a pin on the nearest track of its layer.
proc on_track {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set index [expr {round(($position * $dbu - $origin) / $step)}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# SOUTH
# Every wide interface, spread evenly along the edge, alternating between M5
# and M7 so that neighbours on one layer stand two places apart.
set count [llength $pin_order(south)]
set end_margin 2.0
set pitch [expr {($die_width - 2 * $end_margin) / ($count - 1)}]
set index 0
foreach name $pin_order(south) {
    set layer [lindex $pin_layers(south) [expr {$index % 2}]]
    set x [on_track $layer [expr {$end_margin + $index * $pitch}]]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.240] -force_to_die_boundary
    incr index
}

# WEST
# AHB, clocks, resets and scan, with core_clk at mid-height, where its trunk
# starts. The 0.576 um pitch falls on both the M4 and the M6 tracks.
set pitch 0.576
set center [lsearch -exact $pin_order(west) core_clk]
set index 0
foreach name $pin_order(west) {
    set layer [lindex $pin_layers(west) [expr {$index % 2}]]
    set y [on_track $layer [expr {$die_height / 2 + ($index - $center) * $pitch}]]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.240 $width] -force_to_die_boundary
    incr index
}

puts [format "pins: %d south at %.3f um, %d west" $count \
    [expr {($die_width - 2 * $end_margin) / ($count - 1)}] [llength $pin_order(west)]]
write_db $build_dir/pins.odb
