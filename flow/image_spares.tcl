set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$::env(BUILD_DIR)/final.odb"}]
set image [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$::env(BUILD_DIR)/spares.png"}]
read_db $database

# SUPPLY NETS ONLY
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Nets/Power} visible true
gui::set_display_controls {Nets/Ground} visible true

# INSTANCES
# Fill and taps are hidden, or they would close every gap between cells.
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false

# LAYERS
# M8 covers most of the core, so it is drawn translucent.
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Layers/M4} visible true
gui::set_display_controls {Layers/M8} visible true
gui::set_display_controls {Layers/V8} visible true
gui::set_display_controls {Layers/M9} visible true
gui::set_display_controls {Layers/M4} color {#10b0a0c0}
gui::set_display_controls {Layers/M8} color {#1840c070}
gui::set_display_controls {Layers/M9} color {#ffa000e0}

# SPARE CLUSTERS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cluster's cells are only a few pixels wide at this width, so each
# cluster also gets a square at its centre, drawn three times for weight.
select -type Inst -name spare_* -highlight 3

set sums {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
    set shape [$inst getBBox]
    dict lappend sums $cluster [expr {([$shape xMin] + [$shape xMax]) / 2.0}] [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
}
dict for {cluster centres} $sums {
    set x 0.0
    set y 0.0
    foreach {cell_x cell_y} $centres {
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set count [expr {[llength $centres] / 2}]
    set x [expr {$x / $count / $dbu}]
    set y [expr {$y / $count / $dbu}]
    foreach square {27 29 31} { gui::add_label $x $y "\u25a1" "center" magenta $square }
    gui::add_label $x [expr {$y - 3.0}] [string range $cluster 6 end] "top center" white 12
}
if {![dict size $sums]} { error "no spare cells in $database" }
puts "image_spares: [dict size $sums] spare clusters"

# USED SPARES
# A spare with an input off its own cluster's ties serves a fix. Used
# spares get a highlight of their own, their clusters a cyan square, and
# one label beside the west edge counts them.
set used [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster] || [string match *_TIELO_* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {![string match ${cluster}_tie_* [$net getName]]} {
            dict lappend used $cluster [$inst getName]
            select -type Inst -name [$inst getName] -highlight 1
            break
        }
    }
}
set count 0
dict for {cluster names} $used {
    set x 0.0
    set y 0.0
    foreach {cell_x cell_y} [dict get $sums $cluster] {
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set cells [expr {[llength [dict get $sums $cluster]] / 2}]
    foreach square {37 39 41} { gui::add_label [expr {$x / $cells / $dbu}] [expr {$y / $cells / $dbu}] "\u25a1" "center" cyan $square }
    incr count [llength $names]
}
if {$count} {
    gui::add_label 22.0 37.0 "$count spares in use ([join [lsort [dict keys $used]] {, }])" "left center" cyan 16
}
puts "image_spares: $count used spares in [dict size $used] clusters"

# MACRO LABELS
proc macro_box {block group} {
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "$group.*" [$inst getName]]} continue
        set shape [$inst getBBox]
        if {$box eq ""} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
        }
    }
    return $box
}

set size 18

lassign [macro_box $block u_index_ring] x0 y0 x1 y1
gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y0 / double($dbu) - 1.0}] "index ring" "top center" yellow $size

lassign [macro_box $block u_patch_intake] x0 y0 x1 y1
gui::add_label [expr {$x1 / double($dbu) + 1.5}] [expr {($y0 + $y1) / 2.0 / $dbu}] "patch queue" "left center" yellow $size

lassign [macro_box $block u_vertex_ring] x0 y0 x1 y1
gui::add_label [expr {$x1 / double($dbu) + 1.5}] [expr {($y0 + $y1) / 2.0 / $dbu}] "vertex ring" "left center" yellow $size
set band_top $y0

# The crossbar band lies under the read-data pins on the south edge.
set x0 {}
set x1 {}
foreach bterm [$block getBTerms] {
    if {![string match {vrd_data*} [$bterm getName]]} continue
    set shape [$bterm getBBox]
    if {$x0 eq "" || [$shape xMin] < $x0} { set x0 [$shape xMin] }
    if {$x1 eq "" || [$shape xMax] > $x1} { set x1 [$shape xMax] }
}
gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$band_top / 2.0 / $dbu}] "crossbar" "center" yellow $size

# IMAGE
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1400 [file normalize $image]
