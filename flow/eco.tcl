source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
# ROUNDS
# Each round edits the database that the one before left and reads that
# database's extraction. Round 1 starts from the route stage.
set source_stage $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
load_design $build_dir/$source_stage.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
set_dont_use $::env(DONT_USE_CELLS)
bar_slvt
# The incremental route counts the detailed wires of every untouched net as
# usage, so the route stage's 25% reserve would be taken twice. With it, one
# round overflowed 48 GCells in the read request decode and sent 32 nets up
# to 10 times their pin span over the bank row. With none, the same round
# routed with no overflow.
set_global_routing_layer_adjustment M2-M7 0.0
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DATABASE
# The SPEF comes from flow/extract.tcl, in a session of its own, because
# extraction drops the router's patches from any database written after it.
# The placement estimate is made first and the SPEF read over it, so that
# untouched nets keep their extracted parasitics and the nets that the
# repair changes are estimated again as it goes. The incremental route is
# opened first because the resizer's edits reach the router's callbacks.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$source_stage.spef
}
set unwired_before [llength [unwired_nets]]
set setup_route [worst_slack ss max]
set hold_route [worst_slack ff min]
set slew_route [slew_misses]
puts [format "eco: routed database, setup %.1f ps, hold %.1f ps, %d slew misses" $setup_route $hold_route $slew_route]

# STATE BEFORE THE EDITS
set cells [cell_states]
set pins [net_pins]

# PORT REGISTER CLOCKS
# Before the repair, so that it times the port paths on the new arrivals.
# 20 ps leaves room for the new leaf nets' extraction inside the 30 ps window.
set port_clock_buffers [balance_port_clocks 20.0 $eco_stage]

# The step leaves every net on its placement estimate, so the parasitics
# are made again as above. New nets keep the placement estimate. Old nets
# with other pins are estimated once more, without which the resizer stops
# on an inconsistent estimator (EST-0104).
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$source_stage.spef
}
estimate_nets [lmap net [changed_nets $pins [changed_cells $cells]] { expr {[dict exists $pins [$net getName]] ? $net : [continue]} }]
set port_offsets [port_register_offsets]
set port_early [tcl::mathfunc::min {*}[lmap {pin offsets} $port_offsets { lindex $offsets 0 }]]
set port_late [tcl::mathfunc::max {*}[lmap {pin offsets} $port_offsets { lindex $offsets 1 }]]
puts [format "eco: %d port clock buffers, port registers %.1f to %.1f ps from the mean" [llength $port_clock_buffers] $port_early $port_late]

# SLEW AND CAPACITANCE
# Extraction reads the long BUFx2 nets far slower than the estimates that
# the repair works with, so the margins are wide.
repair_design -slew_margin 20 -cap_margin 20

# SETUP
# Each round has its own margin (ECO_SETUP_MARGIN, in ps). A changed net is
# timed on its placement estimate here, and once routed and extracted the
# repaired paths read 45 to 51 ps worse than the round had left them.
free_slvt
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
bar_slvt

# HOLD
# Hold repair keeps 5 ps of setup. With no setup margin it took one build's
# setup from +15.1 to +0.3 ps on the estimate, and extraction then read
# -50.8 ps on a write-crossbar register after the changed nets were routed.
# The hold margin is 15 ps. With 10, one build ended at +2.7 ps on a read
# request input, and chip-level flat timing reads a block's hold a few ps
# worse than the block alone.
repair_timing -hold -hold_margin 15 -setup_margin 5

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[inst_state $inst] ne $state} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED CELLS AND NETS
# A net on a resized, swapped or moved cell, or with other pins, loses its
# wire here. The incremental route also destroys the wire of every net that
# an edit touched, even one that the resizer undid later, so the detailed
# route below is needed after any edit, a Vt swap included.
set changed_cells [changed_cells $cells]
set changed_nets [changed_nets $pins $changed_cells]
set unwired_by_edits [llength [unwired_nets]]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set destroyed [llength [unwired_nets]]
puts "eco: [llength $changed_cells] cells changed, [llength $changed_nets] nets changed, $unwired_by_edits unwired before their wires were destroyed"

# ROUTING
# The incremental route can end with some overflow (GRT-0115), which the
# detailed route clears. Routing and fill change no estimate, so the round
# is reported here, and the detailed route runs in a session of its own
# (flow/eco_route.tcl).
global_route -end_incremental -allow_congestion
set rerouted [llength [unwired_nets]]
puts "eco: $rerouted nets to route, [expr {$rerouted - $destroyed}] of them unwired by the incremental route"

# REPORT
set report $build_dir/reports/$eco_stage.txt
set handle [open $report w]
lassign [slvt_share] slvt total
puts $handle [format "setup_wns_ss_ps %.1f" [worst_slack ss max]]
puts $handle [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $handle [format "hold_wns_ff_ps %.1f" [worst_slack ff min]]
puts $handle [format "slvt_cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
puts $handle "slew_misses [slew_misses]"
puts $handle "port_clock_buffers [llength $port_clock_buffers]"
puts $handle [format "port_registers_ps %.1f %.1f" $port_early $port_late]
puts $handle "cells_changed [llength $changed_cells]"
puts $handle "nets_changed [llength $changed_nets]"
puts $handle "nets_unwired_before_edits $unwired_before"
puts $handle "nets_unwired_by_edits $unwired_by_edits"
puts $handle "nets_rerouted $rerouted"
puts $handle [format "route_setup_wns_ss_ps %.1f" $setup_route]
puts $handle [format "route_hold_wns_ff_ps %.1f" $hold_route]
puts $handle "route_slew_misses $slew_route"
close $handle
report_checks -path_delay max -scenes ss -group_path_count 25 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes ff -group_path_count 25 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec head -13 $report]

write_db $build_dir/${eco_stage}_global.odb
