source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]
load_design $build_dir/eco_global.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set handle [open $build_dir/reports/eco3.txt]
set report [read $handle]
close $handle
regexp -line {^flag_leaf (\S+)$} $report -> leaf
set changed [split [string trim [exec cat $build_dir/reports/eco3_changed_nets.txt]] \n]
set open_nets [lmap net [unwired_nets] { $net getName }]
puts "eco3: [llength $open_nets] nets to route"
fail_on eco3 [lmap name $open_nets { expr {$name in $changed ? [continue] : "$name has no wire but was not changed"} }]
set start_cells [cell_states]

# DETAILED ROUTE
# As in ECO 2, the router starts from the 1.2 wiring as it is and may move
# a 1.2 wire only where a changed net needs the room. A stop on a pin
# without an access point (DRT-1231) fails the stage.
if {[catch {detailed_route -output_drc $build_dir/reports/eco3_drc.rpt -verbose 1 -droute_end_iter 64} message]} {
    error "eco3: detailed route failed, with no fallback: $message"
}
set violations [detailed_route_num_drvs]
puts "eco3: detailed route, $violations violations"
set moved [changed_cells $start_cells]
fail_on eco3 [lmap name $moved { string cat "cell changed in the route: " $name }]

# 1.2 WIRING
# Every changed net must be wired again. Any other 1.2 net that the router
# rewired is listed, and a clock net other than the flag's leaf stops the
# stage, because its arrivals would move without a timing check.
lassign [changed_wires $build_dir/reports/eco3_wires_start.tsv] compared differences
set rewired {}
set problems {}
foreach difference $differences {
    if {[regexp {^(\S+) (was rewired|is new wiring)$} $difference line name]} {
        if {$name in $changed} continue
        lappend rewired $name
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK" && $name ne $leaf} { lappend problems "clock net $name was rewired" }
    } else {
        lappend problems $difference
    }
}
set handle [open $build_dir/reports/eco3_rewired.txt w]
puts $handle [join $rewired \n]
close $handle
puts "eco3: $compared nets compared with 1.2, [llength $changed] changed nets routed, [llength $rewired] other nets rewired, [llength $problems] problems"

# REPORT
set handle [open $build_dir/reports/eco3.txt a]
puts $handle "router_violations $violations"
puts $handle "start_nets_compared $compared"
puts $handle "other_nets_rewired [llength $rewired]"
puts $handle "clock_nets_rewired [llength [lmap name $rewired { expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]} }]]"
close $handle

# VERDICT
if {$violations > 0} { lappend problems "$violations violations after detailed route" }
foreach net [unwired_nets] { lappend problems "[$net getName] has no wire" }
if {[llength $problems]} { write_db $build_dir/eco_rejected.odb }
fail_on eco3 $problems

write_db $build_dir/eco.odb
