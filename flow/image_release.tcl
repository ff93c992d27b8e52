read_db $::env(BUILD_DIR)/final.odb

# SUPPLY NETS ONLY
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Nets/Power} visible true
gui::set_display_controls {Nets/Ground} visible true

# INSTANCES
# Fill and taps would close every gap between the placed cells. The labels
# below name the macro groups, whose own names cannot be read at this width.
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false

# LAYERS
# With the signal nets off, M4 holds only the macros' supply bars, which fill
# the banks. M8 covers most of the core, so it is drawn translucent.
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Layers/M4} visible true
gui::set_display_controls {Layers/M8} visible true
gui::set_display_controls {Layers/V8} visible true
gui::set_display_controls {Layers/M9} visible true
gui::set_display_controls {Layers/M4} color {#10b0a0c0}
gui::set_display_controls {Layers/M8} color {#1840c070}
gui::set_display_controls {Layers/M9} color {#ffa000e0}

# LABELS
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
save_image -area $area -width 1400 [file normalize $::env(BUILD_DIR)/release.png]
