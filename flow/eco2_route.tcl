source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]
load_design $build_dir/eco_global.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# HELD WIRING
# Only the tie nets are left to route. A stop on a pin without access is not
# retried with more nets unwired, since no 1.1 wire may change.
set held [hold_wiring]
set open_nets [lmap net [unwired_nets] { $net getName }]
puts "eco2: [llength $held] nets held as special wiring, [llength $open_nets] nets to route"
fail_on eco2 [lmap name $open_nets { expr {[string match spare_*_tie_* $name] ? [continue] : "$name is not a tie net"} }]
write_db $build_dir/held.odb

# DETAILED ROUTE
# A tie net that the router cannot clear of the 1.1 wiring has its spare
# cells near the markers moved to other free sites, and its guides and wires
# are made again. The held nets are special and without pins here, so a
# global route of this session sees only the tie nets, with the 1.1 wiring
# as blockage.
proc marker_cells {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set cells [dict create]
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        foreach {source} [regexp -all -inline {net:spare_\S+_tie_\d+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} continue
            set nearest {}
            set best {}
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set cell [$inst getBBox]
                set dx [expr {max(0, max([lindex $box 0] - [$cell xMax], [$cell xMin] - [lindex $box 2]))}]
                set dy [expr {max(0, max([lindex $box 1] - [$cell yMax], [$cell yMin] - [lindex $box 3]))}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance <= $dbu} { dict set cells [$inst getName] $inst }
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $inst
                }
            }
            if {$nearest ne ""} { dict set cells [$nearest getName] $nearest }
        }
    }
    dict values $cells
}

proc relocate {cells port_band_top} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set blockages [list [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round($port_band_top * [$block getDbUnitsPerMicron])}]]]
    foreach inst $cells {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # A cell with no free site left near it (a flop in a channel) keeps its
    # own site.
    if {[catch detailed_placement]} {
        foreach blockage [lrange $blockages 1 end] { odb::dbBlockage_destroy $blockage }
        set blockages [lrange $blockages 0 0]
        detailed_placement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [inst_state $inst]
    }
}
set relocated {}
for {set round 1} {1} {incr round} {
    detailed_route -output_drc $build_dir/reports/eco2_drc_$round.rpt -verbose 1 -droute_end_iter 12
    set violations [detailed_route_num_drvs]
    puts "eco2: route round $round, $violations violations"
    if {$violations == 0 || $round == 4} break
    set cells [marker_cells $build_dir/reports/eco2_drc_$round.rpt]
    puts "eco2: [llength $cells] spare cells by the markers moved"
    relocate $cells 10.0
    lappend relocated {*}[lmap inst $cells { $inst getName }]
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -allow_congestion
}
set moved [lmap {name state} $start_cells { expr {[inst_state [$block findInst $name]] eq $state ? [continue] : $name} }]
fail_on eco2 [lmap name $moved { string cat "1.1 cell moved in the route: " $name }]
release_wiring $held

# 1.1 WIRING
# Every net of the start keeps its wire exactly, and only tie nets are new.
lassign [changed_wires $build_dir/reports/eco2_wires_start.tsv] compared changed
set tie_wires {}
set problems {}
foreach change $changed {
    if {[regexp {^(spare_\S+_tie_\d+) is new wiring$} $change line name]} {
        lappend tie_wires $name
    } else {
        lappend problems $change
    }
}
puts "eco2: $compared nets compared with the start, [llength $problems] differ, [llength $tie_wires] tie nets wired"

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# REPORT
set report $build_dir/reports/eco2.txt
set handle [open $report a]
puts $handle "held_nets [llength $held]"
puts $handle "route_rounds $round"
puts $handle "cells_moved_by_markers [llength [lsort -unique $relocated]]"
puts $handle "router_violations $violations"
puts $handle "start_nets_compared $compared"
puts $handle "start_nets_changed [llength $problems]"
puts $handle "tie_nets_wired [llength $tie_wires]"
close $handle

# VERDICT
if {$violations > 0} { lappend problems "$violations violations after detailed route" }
foreach net [unwired_nets] { lappend problems "[$net getName] has no wire" }
if {[llength $problems]} { write_db $build_dir/eco_rejected.odb }
fail_on eco2 $problems

write_db $build_dir/eco.odb
