source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_design $build_dir/cts.odb

# MIRRORING
# Cells are mirrored at the start of a new session. In the clock-tree
# session, after its detailed placement, optimize_mirroring resolved a few
# ties differently from run to run (30,580 or 30,581 cells on one database,
# three cells apart), and every later stage followed. On the saved
# database it gave the same result in every session.
optimize_mirroring

read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
set_dont_use $::env(DONT_USE_CELLS)
bar_slvt

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7, so M8 and M9 carry only
# the supply mesh.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
set congestion $build_dir/reports/route_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $congestion

# REPAIR AT GLOBAL ROUTE
# Global-route parasitics read about 100 ps worse than the placement estimate
# that the clock-tree stage repaired against, mostly on the crossbar and
# write-crossbar wires, so setup and hold are repaired again on them. Only
# the legalization of each repair runs inside an incremental route, which
# then routes the nets that the repair and legalization changed. With the
# repair inside it as well, the incremental router once stopped on a GCell
# edge whose usage had wrapped below zero (GRT-0228, usage 65535), and
# routing the whole design again after the repair lost 47 ps of setup.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# Slew and capacitance keep a margin under the Liberty limits, because the
# extracted wires of the long crossbar and fan-out nets read well above their
# global-route estimates. Repair runs again in each round, because timing
# repair leaves the nets that it buffers or sizes down unchecked.
#
# Hold is repaired in the ECO stage on the extracted parasitics, not here.
# With global-route parasitics every hold buffer reroutes its nets at once
# (updateDirtyRoutes), so 297 buffers for 2,143 endpoints at -31.8 ps, most
# of them behind the lane clock gates, took one round about 50 minutes.
proc repair_round {congestion} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -repair_tns 100 -setup_margin 5
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < 0.0} {
        free_slvt
        repair_timing -setup -repair_tns 100 -setup_margin 5
        bar_slvt
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
}

repair_round $congestion

# The first round sizes the nets that it buffers on estimates, and their
# routes read up to 80 ps worse, so a second round repairs on those routes.
repair_round $congestion

# The incremental route after a round can still detour a net that the round
# left near zero: one build read -230 ps after the second round on a
# write-crossbar register that placement estimates put at +209 ps. So up to
# two more rounds follow while setup misses.
for {set round 3} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    if {$setup >= 0.0} break
    puts [format "route: setup %.1f ps after round %d, repairing again" $setup [expr {$round - 1}]]
    repair_round $congestion
}

# CROSSBAR BAND
# Overflowing global-route cells between the port band (10 um) and the
# south edge of the bank row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bank_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_vertex_ring*" [$inst getName]]} {
        lappend bank_row [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
}
set band [list [expr {$south + 10.0}] [tcl::mathfunc::min {*}$bank_row]]
set inside 0
set total 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach line [split [read $handle] \n] {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
        incr total
        if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} { incr inside }
    }
    close $handle
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set report $build_dir/reports/route_global.txt
set handle [open $report w]
puts $handle "overflow_cells $total"
puts $handle "overflow_cells_crossbar_band $inside"
puts $handle [format "setup_wns_ss_ps %.1f" $setup]
puts $handle [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $handle [format "hold_wns_ff_ps %.1f" $hold]
close $handle
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts [exec cat $report | head -5]

# Detailed routing on an overflowing global route or a clearly missed
# clock only burns an hour, so the stage stops here instead.
write_db $build_dir/route_global.odb
if {$total > 0} { error "route: $total overflowing global-route cells, $inside in the crossbar band" }
if {$setup < -50.0} { error "route: setup misses by [format %.1f [expr {-$setup}]] ps at SS after global route" }

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this normally finds
# nothing, but it stays in case the rules are added.
if {[check_antennas]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 64
set violations [detailed_route_num_drvs]
write_db $build_dir/route_detail.odb

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. SLVT cells have an implant of their own,
# so their rows need SLVT fillers (DPL-0050).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
check_antennas

set handle [open $build_dir/reports/route_detail.txt w]
puts $handle "router_violations $violations"
close $handle
puts "route: $violations violations after detailed route"

write_db $build_dir/route.odb
