source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]

# START DATABASE
# The release 1.1 database and its extraction, with the incremental route
# opened before any edit.
set start $::env(ECO_START)
load_design $start.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {ss ff} {
    read_spef -corner $corner ${start}_$corner.spef
}
set setup_start [worst_slack ss max]
set hold_start [worst_slack ff min]
puts [format "eco2: start database, setup %.1f ps at SS, hold %.1f ps at FF" $setup_start $hold_start]

file mkdir $build_dir/reports
set wired [write_wire_digests $build_dir/reports/eco2_wires_start.tsv]
puts "eco2: wiring of $wired nets recorded"

remove_fillers
global_route -start_incremental
set cells [cell_states]
set pins [net_pins]

# CLUSTER GRID
# 9 columns and 6 rows over the core, 27.2 um by 20.4 um apart, so that a
# cell at the corner of a grid cell is 17.0 um from the nearest point and
# legalization has 3 um of the 20 um bound to spread a cluster.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns 9
set grid_rows 6
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set port_band_top 10.0
set halo 1.0

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}

proc in_halo {x y box} {
    lassign $box name x0 y0 x1 y1
    expr {$x >= $x0 - $::halo && $x <= $x1 + $::halo && $y >= $y0 - $::halo && $y <= $y1 + $::halo}
}

proc macro_at {x y} {
    foreach box $::macros {
        if {[in_halo $x $y $box]} { return $box }
    }
    return {}
}

# The bank row and its channels, from the vertex banks.
set banks [lsort -real -index 1 [lmap box $macros { expr {[string match u_vertex_ring.* [lindex $box 0]] ? $box : [continue]} }]]
set bank_x0 [expr {[lindex $banks 0 1] - $halo}]
set bank_x1 [expr {[lindex $banks end 3] + $halo}]
set bank_y0 [expr {[lindex $banks 0 2] - $halo}]
set bank_y1 [expr {[lindex $banks 0 4] + $halo}]

# The north-west block of the index banks and the patch queue.
set north_west [lmap box $macros { expr {[string match u_vertex_ring.* [lindex $box 0]] ? [continue] : $box} }]
set north_west_y0 [tcl::mathfunc::min {*}[lmap box $north_west { lindex $box 2 }]]
set north_west_y1 [tcl::mathfunc::max {*}[lmap box $north_west { lindex $box 4 }]]

# Clusters as name index, point and origin. Grid clusters take even indices
# on a grid of half the pitch, and every other cluster the nearest free index.
set clusters [dict create]
proc add_cluster {x y origin} {
    set column [expr {round(2.0 * ($x - $::core_x0) / $::pitch_x - 1)}]
    set row [expr {round(2.0 * ($y - $::core_y0) / $::pitch_y - 1)}]
    for {set reach 0} {$reach < 4} {incr reach} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key "[expr {$column + $dx}]_[expr {$row + $dy}]"
                if {max(abs($dx), abs($dy)) != $reach || min($column + $dx, $row + $dy) < 0 || [dict exists $::clusters $key]} continue
                dict set ::clusters $key [list $x $y $origin]
                return
            }
        }
    }
    error "eco2: no free index near ($x, $y)"
}

# Points in the bank row are dropped, since each channel gets its own
# cluster. Points in the north-west block move north or south to the rows
# next to it, since its top strip holds buffers 20 um from any point
# outside it.
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        if {$x >= $bank_x0 && $x <= $bank_x1 && $y >= $bank_y0 && $y <= $bank_y1} continue
        if {[llength [macro_at $x $y]]} {
            set north [expr {($north_west_y1 + $core_y1) / 2}]
            set south [expr {$north_west_y0 - $halo - 0.5}]
            set y [expr {$north - $y < $y - $south ? $north : $south}]
            add_cluster $x $y moved
            continue
        }
        if {$y < $port_band_top} { set y [expr {$port_band_top + 1.0}] }
        add_cluster $x $y grid
    }
}

# Channels between neighbouring macros of one row, at mid-height.
foreach group [list $banks [lsort -real -index 1 [lmap box $north_west { expr {[lindex $box 2] < $north_west_y0 + 1 ? $box : [continue]} }]]] {
    foreach left [lrange $group 0 end-1] right [lrange $group 1 end] {
        if {[lindex $right 1] - [lindex $left 3] < 2.0} continue
        add_cluster [expr {([lindex $left 3] + [lindex $right 1]) / 2}] [expr {([lindex $left 2] + [lindex $left 4]) / 2}] channel
    }
}

# Control units, at the centroid of the cells that carry their names. A
# point in a macro or its halo moves to the nearest edge of that halo.
foreach {unit prefixes} {
    registers {u_registers. u_reg_bridge.}
    ahb_slave {u_ahb_slave.}
    ring_control {u_ring_ctrl.}
    read_request {u_read_port.u_request.}
    patch_intake {u_patch_intake.}
    topology {u_topology.}
} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] != 0} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    if {$count == 0} { error "eco2: no cells of $unit" }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set box [macro_at $x $y]
    if {[llength $box]} {
        lassign $box name x0 y0 x1 y1
        set exits [list [list [expr {$x - $x0 + $halo}] [expr {$x0 - $halo - 0.5}] $y] \
                       [list [expr {$x1 + $halo - $x}] [expr {$x1 + $halo + 0.5}] $y] \
                       [list [expr {$y - $y0 + $halo}] $x [expr {$y0 - $halo - 0.5}]] \
                       [list [expr {$y1 + $halo - $y}] $x [expr {$y1 + $halo + 0.5}]]]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
    }
    if {$y < $port_band_top} { set y [expr {$port_band_top + 1.0}] }
    add_cluster $x $y $unit
}
puts "eco2: [dict size $clusters] clusters"

# SPARE CELLS
# Four rows of cells about the point, each with its own tie cell, so that a
# cluster is split over rows and no tie carries more than 12 pins.
set layout {
    1 {SDFH_0 SDFHx1 NAND2_0 NAND2x1 NAND2_1 NAND2x1 TIELO_0 TIELOx1 INV_0 INVx2 BUF_0 BUFx4}
    0 {SDFH_1 SDFHx1 NOR2_0 NOR2x1 NOR2_1 NOR2x1 TIELO_1 TIELOx1 INV_1 INVx2 XOR2_0 XOR2x1}
    -1 {NAND2_2 NAND2x1 NAND2_3 NAND2x1 TIELO_2 TIELOx1 AOI22_0 AOI22x1 AOI22_1 AOI22x1}
    -2 {NOR2_2 NOR2x1 NOR2_3 NOR2x1 TIELO_3 TIELOx1 OAI22_0 OAI22x1 OAI22_1 OAI22x1}
}
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lowest_row [expr {int(ceil(($port_band_top * $dbu - [$core yMin]) / double($row_height)))}]
set highest_row [expr {([$core yMax] - [$core yMin]) / $row_height - 1}]
set even_orient [[lindex [$block getRows] 0] getOrient]
set odd_orient [expr {$even_orient eq "R0" ? "MX" : "R0"}]
set spares {}
set ties {}

dict for {key point} $clusters {
    lassign $point x y origin
    set base [expr {int(floor(($y * $dbu - [$core yMin]) / double($row_height)))}]
    foreach {offset row_cells} $layout {
        set row [expr {min(max($base + $offset, $lowest_row), $highest_row)}]
        set width 0
        foreach {cell master} $row_cells {
            incr width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
        }
        set left [expr {[$core xMin] + round(($x * $dbu - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set tie_net {}
        set loads {}
        foreach {cell master} $row_cells {
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] spare_${key}_$cell]
            $inst setOrient [expr {$row % 2 ? $odd_orient : $even_orient}]
            $inst setLocation $left [expr {[$core yMin] + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            if {$master eq "TIELOx1"} {
                set tie_net [odb::dbNet_create $block spare_${key}_tie_[string index $cell end]]
                $tie_net setSigType SIGNAL
                [$inst findITerm L] connect $tie_net
                lappend ties $inst
                continue
            }
            lappend spares $inst
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] || [$pin isClocked]} { lappend loads $pin }
            }
        }
        foreach pin $loads { $pin connect $tie_net }
    }
}
# Supply pins are joined before dont_touch, which bars any later connection.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "eco2: [llength $spares] spare cells and [llength $ties] tie cells"

# LEGALIZATION
# Every 1.1 cell is locked, so only the spares and ties move into free sites.
# A placement blockage over the port band keeps them above it, where the
# crossbar band's free sites are scarce, and is removed again afterwards.
set port_band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round($port_band_top * $dbu)}]]
set locked {}
dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# M2 ACCESS
# The tie route reaches a spare's pin from M2 above it, and no 1.1 wire may
# move. Where every M2 track across a pin is taken by 1.1 wiring or vias, the
# route can only short, so that cell goes to other free sites.
set m2 [[$db getTech] findLayer M2]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set spacing [$m2 getSpacing]
set half_width [expr {[$m2 getWidth] / 2}]

proc tracks_between {y0 y1} {
    set first [expr {[lsearch -sorted -integer -bisect $::tracks [expr {$y0 - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $::tracks $y1]
    lrange $::tracks $first $last
}

set taken [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {[$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2} continue
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $m2} continue
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[$shape getTechLayer] eq $m2} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                foreach y [tracks_between [expr {$y0 - $spacing - $half_width + 1}] [expr {$y1 + $spacing + $half_width - 1}]] {
                    dict lappend taken $y $x0 $x1
                }
            }
        }
    }
}

proc blocked_pins {inst} {
    set blocked {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
        set open 0
        foreach geometry [$pin getGeometries] {
            set box [lindex $geometry 1]
            set x0 [expr {[$box xMin] - $::spacing - $::half_width + 1}]
            set x1 [expr {[$box xMax] + $::spacing + $::half_width - 1}]
            foreach y [tracks_between [expr {[$box yMin] + $::half_width}] [expr {[$box yMax] - $::half_width}]] {
                set free 1
                if {[dict exists $::taken $y]} {
                    foreach {a b} [dict get $::taken $y] {
                        if {$a <= $x1 && $b >= $x0} { set free 0; break }
                    }
                }
                if {$free} { set open 1; break }
            }
            if {$open} break
        }
        if {!$open} { lappend blocked [$pin getMTerm] }
    }
    return $blocked
}

set relocated {}
set keep_out {}
for {set round 1} {$round <= 10} {incr round} {
    set blocked [lmap inst [concat $spares $ties] { expr {[llength [blocked_pins $inst]] ? $inst : [continue]} }]
    puts "eco2: M2 access, round $round, [llength $blocked] cells with a pin under 1.1 wiring"
    if {![llength $blocked]} break
    foreach inst $blocked {
        set box [$inst getBBox]
        lappend keep_out [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend relocated [$inst getName]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $blocked} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
foreach blockage [concat $keep_out $port_band] { odb::dbBlockage_destroy $blockage }
set unreachable [llength $blocked]

# FROZEN PLACEMENT
# No 1.1 cell may move, change master or go, and no spare may enter the
# port band.
set moved {}
set resized {}
set removed {}
dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $state master x y orient
    lassign [inst_state $inst] now_master now_x now_y now_orient
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} { lappend moved $name }
    if {$now_master ne $master} { lappend resized $name }
}
set low {}
set spread 0.0
foreach inst [concat $spares $ties] {
    if {[[$inst getBBox] yMin] < $port_band_top * $dbu} { lappend low [$inst getName] }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells] + [llength $removed]}]
fail_on eco2 [concat [lmap name $moved { string cat "1.1 cell moved: " $name }] \
    [lmap name $resized { string cat "1.1 cell resized: " $name }] \
    [lmap name $removed { string cat "1.1 cell removed: " $name }] \
    [lmap name $low { string cat "spare in the port band: " $name }]]
write_db $build_dir/spares.odb

# CLUSTER POSITIONS
set handle [open $build_dir/reports/eco2_clusters.tsv w]
puts $handle "cluster\torigin\tpoint_x\tpoint_y\tcentre_x\tcentre_y\tlargest_move"
dict for {key point} $clusters {
    lassign $point x y origin
    set members [lmap inst [concat $spares $ties] { expr {[string match spare_${key}_* [$inst getName]] ? $inst : [continue]} }]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set largest 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set largest [expr {max($largest, hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y))}]
    }
    set spread [expr {max($spread, $largest)}]
    puts $handle [format "spare_%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $key $origin $x $y $centre_x $centre_y $largest]
}
close $handle

# GLOBAL ROUTE OF THE TIE NETS
global_route -end_incremental -allow_congestion
set tie_nets [llength [get_nets spare_*_tie_*]]
set unwired [llength [unwired_nets]]

# REPORT
set report $build_dir/reports/eco2.txt
set handle [open $report w]
puts $handle [format "start_setup_wns_ss_ps %.1f" $setup_start]
puts $handle [format "start_hold_wns_ff_ps %.1f" $hold_start]
puts $handle "clusters [dict size $clusters]"
puts $handle "spare_cells [llength $spares]"
puts $handle "tie_cells [llength $ties]"
puts $handle "tie_nets $tie_nets"
puts $handle "cells_added $added"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_to_route $unwired"
puts $handle "cells_relocated_for_m2_access [llength [lsort -unique $relocated]]"
puts $handle "cells_left_without_m2_access $unreachable"
puts $handle [format "largest_spare_to_own_centre_um %.2f" $spread]
puts $handle "start_wired_nets $wired"
close $handle
puts [exec cat $report]

write_db $build_dir/eco_global.odb
