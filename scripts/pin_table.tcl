set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$build_dir/final.odb"}]
set table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$build_dir/handoff/laholm_tess_pins.tsv"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# PINS BY EDGE
# A pin belongs to the die edge that its shape touches. Supply pins are the
# M9 straps and have no place in the order.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { error "pin_table: $name has [llength $boxes] shapes, not one" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {-$x}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {-$y}]
    } else {
        set edge none
        set position 0
    }
    lappend rows [list $edge $position $name [[$box getTechLayer] getName] [um $x] [um $y]]
}

# South from west to east, as the primitive engine takes the pins, then west
# from south to north, then anything that is on neither.
set rank {south 0 west 1 north 2 east 3 none 4}
set rows [lsort -command {apply {{a b} {
    set order [expr {[dict get $::rank [lindex $a 0]] - [dict get $::rank [lindex $b 0]]}]
    if {$order} { return $order }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $rows]

file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "# die [um [$die dx]] [um [$die dy]]"
puts $handle "edge\tindex\tpin\tlayer\tx_um\ty_um"
set index {}
foreach row $rows {
    lassign $row edge position name layer x y
    dict incr index $edge
    puts $handle [join [list $edge [expr {[dict get $index $edge] - 1}] $name $layer $x $y] \t]
}
close $handle
puts "pin_table: [llength $rows] pins ([join [lmap {edge count} $index { format "%d %s" $count $edge }] {, }]) in $table"
