source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]
load_design $build_dir/eco_global.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# HELD WIRING
# Only the tie nets are left to route.
set held [hold_wiring]
set open_nets [lmap net [unwired_nets] { $net getName }]
puts "eco2: [llength $held] nets held as special wiring, [llength $open_nets] nets to route"
fail_on eco2 [lmap name $open_nets { expr {[string match spare_*_tie_* $name] ? [continue] : "$name is not a tie net"} }]

# HELD ROUTE
# A record of the attempt to route the tie nets with every 1.1 net held as
# special wiring. It is not part of the release flow (flow/eco2_route.tcl
# routes the ECO): the held route left markers where a tie net has no path
# clear of the 1.1 wiring, and a route after it in the same session stops on
# the restored guides (DRT-0218). It writes build/eco2/flow/held_route.odb
# and reports/eco2_held.txt.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [inst_state $inst]
    }
}
detailed_route -output_drc $build_dir/reports/eco2_drc_held.rpt -verbose 1 -droute_end_iter 8
set held_violations [detailed_route_num_drvs]
puts "eco2: held route, $held_violations violations"
release_wiring $held
write_db $build_dir/held_route.odb
set moved [lmap {name state} $start_cells { expr {[inst_state [$block findInst $name]] eq $state ? [continue] : $name} }]
fail_on eco2 [lmap name $moved { string cat "1.1 cell moved in the route: " $name }]

# 1.1 WIRING
# Every net of the start keeps a wire, only tie nets are new, and every 1.1
# net whose wiring differs after the held route is listed.
lassign [changed_wires $build_dir/reports/eco2_wires_start.tsv] compared changed
set tie_wires {}
set rewired {}
set problems {}
foreach change $changed {
    if {[regexp {^(spare_\S+_tie_\d+) is new wiring$} $change line name]} {
        lappend tie_wires $name
    } elseif {[regexp {^(\S+) was rewired$} $change line name]} {
        lappend rewired $name
    } else {
        lappend problems $change
    }
}
set handle [open $build_dir/reports/eco2_held_rewired.txt w]
puts $handle [join $rewired \n]
close $handle
puts "eco2: $compared nets compared with the start, [llength $rewired] rewired, [llength $problems] lost, [llength $tie_wires] tie nets wired"

# REPORT
set report $build_dir/reports/eco2_held.txt
set handle [open $report w]
puts $handle "held_nets [llength $held]"
puts $handle "held_route_violations $held_violations"
puts $handle "start_nets_compared $compared"
puts $handle "start_nets_rewired [llength $rewired]"
puts $handle "start_nets_lost [llength $problems]"
puts $handle "tie_nets_wired [llength $tie_wires]"
close $handle
