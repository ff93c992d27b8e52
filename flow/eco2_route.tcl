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

# DETAILED ROUTE
# The held route leaves markers where a tie net has no path clear of the
# 1.1 wiring (bank-row channels and the crossbar band). A second route with
# every net free then clears them, and may reroute 1.1 nets next to them,
# which the comparison below lists. Moving the spares by the markers instead
# made the held route worse (52 to 134 violations).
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
set violations $held_violations
if {$held_violations > 0} {
    detailed_route -output_drc $build_dir/reports/eco2_drc.rpt -verbose 1 -droute_end_iter 64
    set violations [detailed_route_num_drvs]
    puts "eco2: free route, $violations violations"
}
set moved [lmap {name state} $start_cells { expr {[inst_state [$block findInst $name]] eq $state ? [continue] : $name} }]
fail_on eco2 [lmap name $moved { string cat "1.1 cell moved in the route: " $name }]

# 1.1 WIRING
# Every net of the start keeps a wire, only tie nets are new, and every 1.1
# net that the free route rewired is listed.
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
set handle [open $build_dir/reports/eco2_rewired.txt w]
puts $handle [join $rewired \n]
close $handle
puts "eco2: $compared nets compared with the start, [llength $rewired] rewired, [llength $problems] lost, [llength $tie_wires] tie nets wired"

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# REPORT
set report $build_dir/reports/eco2.txt
set handle [open $report a]
puts $handle "held_nets [llength $held]"
puts $handle "held_route_violations $held_violations"
puts $handle "router_violations $violations"
puts $handle "start_nets_compared $compared"
puts $handle "start_nets_rewired [llength $rewired]"
puts $handle "start_nets_lost [llength $problems]"
puts $handle "tie_nets_wired [llength $tie_wires]"
close $handle

# VERDICT
if {$violations > 0} { lappend problems "$violations violations after detailed route" }
foreach net [unwired_nets] { lappend problems "[$net getName] has no wire" }
if {[llength $problems]} { write_db $build_dir/eco_rejected.odb }
fail_on eco2 $problems

write_db $build_dir/eco.odb
