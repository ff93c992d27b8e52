source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design $build_dir/place.odb

# MIRRORING
# Done first in the session, for the reason given in the route stage. After
# the placement stage's own detailed placement it mirrored a different
# pair of cells in two clean runs of one commit.
optimize_mirroring

set sdc constraints/laholm_tess_func.sdc
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_parasitic_models
set_dont_use $::env(DONT_USE_CELLS)
bar_slvt
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_lead 35.0 ;# ps at SS on placement parasitics, about 50 once routed
set port_window 30.0 ;# ps, port registers around the mean arrival

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc arrival {pin} {
    return [clock_arrival_ps $pin core_clk]
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the 44 register-file clock pins on a tree of
# their own, clocked well before the flops. They are taken off here and
# hung on their own early tap once the register tree stands.
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off core_clk"

# MACRO CLOCK SUBTREE
# Each mirrored pair shares its channel, so one buffer drives the four clock
# pins there. The pairs hang on three branches (west and east bank row, and
# the north-west macros) under one root buffer that is tapped later.
set unpaired $macros
set pairs {}
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set unpaired [lrange $unpaired 1 end]
    set here [centroid [list [pin_xy [$first findITerm rclk]] [pin_xy [$first findITerm wclk]]]]
    set best ""
    set nearest 1e9
    foreach other $unpaired {
        set there [centroid [list [pin_xy [$other findITerm rclk]] [pin_xy [$other findITerm wclk]]]]
        set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $other
        }
    }
    set unpaired [lsearch -all -inline -not -exact $unpaired $best]
    lappend pairs [list $first $best]
}

set bank_row_y [expr {([[[lindex $macros 0] getBBox] yMin] + 0.0) / $dbu}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_net [new_net macro_clock_root]
set root [new_buffer macro_clock_root_buf BUFx12_ASAP7_75t_L $centre_x 50.0]
[$root findITerm Y] connect $root_net

set branches {}
set index 0
foreach pair $pairs {
    set points {}
    foreach macro $pair {
        foreach name {rclk wclk} { lappend points [pin_xy [$macro findITerm $name]] }
    }
    lassign [centroid $points] x y
    set branch [expr {$y > 80.0 ? "north" : ($x < $centre_x ? "west" : "east")}]
    set net [new_net macro_clock_pair_$index]
    set buffer [new_buffer macro_clock_pair_buf_$index BUFx12_ASAP7_75t_L $x $y]
    [$buffer findITerm Y] connect $net
    foreach macro $pair {
        foreach name {rclk wclk} { [$macro findITerm $name] connect $net }
    }
    dict lappend branches $branch [list $buffer $x $y]
    incr index
}

dict for {branch loads} $branches {
    lassign [centroid [lmap load $loads { lrange $load 1 2 }]] x y
    set net [new_net macro_clock_$branch]
    set buffer [new_buffer macro_clock_${branch}_buf BUFx12_ASAP7_75t_L $x $y]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    foreach load $loads { [[lindex $load 0] findITerm A] connect $net }
}
puts "cts: [llength $pairs] macro pairs on branches [dict keys $branches]"

# CLOCK TREE
# Clock wires are estimated on M5. No non-default rule on the tree, which
# kept repair and global routing clear of ODB-0445 and GRT-0183.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# TAP FOR THE MACROS
# Candidate taps are the nets of core_clk above any clock gate, the port's
# own net included. The lead is set on placement parasitics. Extraction of
# the routed block read it 14 and 21 ps larger than this estimate in two
# builds (49.9 to 64.0 ps and 60.8 to 81.5 ps at SS), so the target here is
# 15 ps below the plan's 50 ps.
set candidates {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[string match macro_clock* [$inst getName]]} continue
            if {[$net getName] eq "core_clk"} { lappend candidates [list $net [$inst getName]/A] }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend candidates [list $out [$inst getName]/Y]
            lappend next $out
        }
    }
    set nets $next
}
puts "cts: [llength $candidates] candidate tap nets"

proc flop_means {} {
    return [lindex [register_arrivals_ps core_clk] 1]
}

proc macro_iterm_arrivals {pins} {
    return [macro_arrivals_ps [lmap iterm $pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}

proc hang_macros {candidate root} {
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $candidate 0]
    lassign [pin_xy [get_db_iterm [lindex $candidate 1]]] x y
    $root setLocation [um $x] [um $y]
    estimate_parasitics -placement
}

proc get_db_iterm {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

# Tap first on the net nearest the bank row's centre to measure the
# subtree's own delay, then move to the net whose arrival leaves the wanted
# lead, and measure again.
proc tap_distance {candidate x y} {
    lassign [pin_xy [get_db_iterm [lindex $candidate 1]]] tap_x tap_y
    return [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
}

set flops [flop_means]
set best [lindex [lsort -real -index 0 [lmap candidate $candidates { list [tap_distance $candidate $centre_x $bank_row_y] $candidate }]] 0 1]
for {set round 0} {$round < 3} {incr round} {
    hang_macros $best $root
    set subtree [expr {[lindex [stats [dict get [macro_iterm_arrivals $macro_pins] ss]] 1] - [dict get [arrival [lindex $best 1]] ss]}]
    set target [expr {[dict get $flops ss] - $macro_lead - $subtree}]
    set error 1e9
    foreach candidate $candidates {
        set times [arrival [lindex $candidate 1]]
        if {![dict size $times]} continue
        set miss [expr {abs([dict get $times ss] - $target) + 0.2 * [tap_distance $candidate $centre_x $bank_row_y]}]
        if {$miss < $error} {
            set error $miss
            set best $candidate
        }
    }
}
hang_macros $best $root

# The root buffer's size trims the lead.
set trim {}
foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    $root swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set lead [expr {[dict get $flops ss] - [lindex [stats [dict get [macro_iterm_arrivals $macro_pins] ss]] 1]}]
    dict set trim $master [expr {abs($lead - $macro_lead)}]
}
set master [lindex [lsort -real -stride 2 -index 1 $trim] 0]
$root swapMaster [[ord::get_db] findMaster $master]
estimate_parasitics -placement
puts "cts: macros tapped on [lindex $best 1] ([[lindex $best 0] getName]) with $master, subtree $subtree ps"

# GATED BRANCHES AT THE PORTS
# The tree builder balances a gated branch against the free tree only
# coarsely, and one build put the index ring's output registers, behind
# their clock gate, 35 ps ahead of the mean. A gate whose port registers all
# lead the mean, the first by more than 20 ps, gets a buffer between it and
# its branch, up to three, each measured again.
proc gated_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc port_offsets {gate port_pins mean} {
    set offsets {}
    foreach pin [gated_sinks [[$gate findITerm GCLK] getNet]] {
        if {![dict exists $port_pins $pin]} continue
        set times [clock_arrival_ps $pin core_clk]
        if {[dict size $times]} { lappend offsets [expr {[dict get $times ss] - $mean}] }
    }
    return $offsets
}

set port_pins {}
foreach pin [port_registers [functional_port_names]] { dict set port_pins $pin 1 }
set flops [flop_means]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    for {set added 0} {$added < 3} {incr added} {
        set offsets [port_offsets $gate $port_pins [dict get $flops ss]]
        if {![llength $offsets]} break
        lassign [stats $offsets] early middle late
        puts [format "cts: %s port registers %d, %.1f to %.1f ps from the mean" [$gate getName] [llength $offsets] $early $late]
        if {$early >= -20.0 || $late > 0.0} break
        lassign [[$gate findITerm GCLK] getAvgXY] found x y
        insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name [$gate getName]_delay_$added
        estimate_parasitics -placement
        set flops [flop_means]
    }
}

# LATE PORT REGISTERS
# Extraction stretches the register tree by about a quarter. In one build
# no port register was more than 20.2 ps from the mean here, but the read
# request registers ended 31.5 ps behind it once routed. Leaf buffers that
# drive a port register more than 15 ps behind the mean are upsized, one
# step a round.
set larger [dict create BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
for {set round 0} {$round < 2} {incr round} {
    set flops [flop_means]
    set leaves {}
    foreach pin [dict keys $port_pins] {
        set times [clock_arrival_ps $pin core_clk]
        if {![dict size $times] || [dict get $times ss] - [dict get $flops ss] <= 15.0} continue
        set driver [[[get_db_iterm $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] 1 }
    }
    set upsized 0
    foreach name [dict keys $leaves] {
        set leaf [$block findInst $name]
        set master [[$leaf getMaster] getName]
        if {![dict exists $larger $master]} continue
        $leaf swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        incr upsized
    }
    puts "cts: $upsized of [dict size $leaves] leaf buffers behind late port registers upsized"
    if {!$upsized} break
    estimate_parasitics -placement
}

# DETAILED PLACEMENT OF THE TREE
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from a register at the mean arrival.
read_built_constraints $sdc
estimate_parasitics -placement

# TIMING REPAIR
# LVT first. SLVT is freed only if setup still misses, and then only for
# the paths that repair touches.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
if {[sta::worst_slack_cmd max] < 0} {
    free_slvt
    repair_timing -setup -repair_tns 100 -setup_margin 5
    bar_slvt
}
# Global route reads the macro clock pins' hold up to 27 ps worse than this
# estimate (bank 2 write data, +2.3 here and -24.8 there), because the
# macro subtree's long wires slow down more than the register tree's leaves.
# The macro clock pins get that much more hold uncertainty for this repair
# only, so that their inputs are padded before routing.
set macro_clock_pins [get_pins [macro_clock_pins]]
set_clock_uncertainty -hold [expr {8.0 + 25.0}] $macro_clock_pins
repair_timing -hold -hold_margin 10 -setup_margin 0
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $build_dir/cts.odb

# REPORTS
estimate_parasitics -placement
set report $build_dir/reports/cts_timing.txt
file delete $report
set handle [open $report w]
lassign [slvt_share] slvt total
puts $handle [format "cells %d" $total]
puts $handle [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]
puts $handle [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $handle [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $handle [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts $handle [format "hold_tns_ff_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]]

# Clock arrival at the registers, the macros and the port registers.
lassign [register_arrivals_ps core_clk] by_corner means
set macro_times [macro_iterm_arrivals $macro_pins]
foreach corner {ss ff} {
    lassign [stats [dict get $by_corner $corner]] low mean high
    lassign [stats [dict get $macro_times $corner]] macro_low macro_mean macro_high
    puts $handle [format "core_clk_%s registers min %.1f mean %.1f max %.1f spread %.1f" $corner $low $mean $high [expr {$high - $low}]]
    puts $handle [format "core_clk_%s macros min %.1f mean %.1f max %.1f lead %.1f" $corner $macro_low $macro_mean $macro_high [expr {$mean - $macro_mean}]]
}

lassign [register_arrivals_ps fabric_clk] by_corner fabric_means
foreach corner {ss ff} {
    lassign [stats [dict get $by_corner $corner]] low mean high
    puts $handle [format "fabric_clk_%s registers min %.1f mean %.1f max %.1f spread %.1f" $corner $low $mean $high [expr {$high - $low}]]
}

# Registers on port paths against their clock's mean.
set port_registers {}
foreach pin [port_registers [functional_port_names]] { dict set port_registers $pin 1 }
set worst {}
set outside 0
foreach pin [dict keys $port_registers] {
    foreach clock {core_clk fabric_clk} clock_means [list $means $fabric_means] {
        set times [clock_arrival_ps $pin $clock]
        if {![llength $times]} continue
        set far 0.0
        dict for {corner time} $times {
            set far [expr {max($far, abs($time - [dict get $clock_means $corner]))}]
        }
        lappend worst [list $far $pin $clock]
        if {$far > $port_window} { incr outside }
    }
}
set worst [lsort -real -decreasing -index 0 $worst]
puts $handle [format "port_registers %d outside_%.0fps %d worst %.1f %s" [llength $worst] $port_window $outside [lindex $worst 0 0] [lindex $worst 0 1]]
close $handle

report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -16 $report]

