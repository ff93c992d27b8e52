source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]
load_design $build_dir/eco_global.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# TIE NETS
# The global route of flow/eco2.tcl leaves every 1.1 net with its wire and
# guides, so only the tie nets are left to route.
set open_nets [lmap net [unwired_nets] { $net getName }]
puts "eco2: [llength $open_nets] nets to route"
fail_on eco2 [lmap name $open_nets { expr {[string match spare_*_tie_* $name] ? [continue] : "$name is not a tie net"} }]
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [inst_state $inst]
    }
}

# DETAILED ROUTE
# Holding every 1.1 net as special wiring left shorts between tie nets and
# 1.1 wires in the bank-row channels and the crossbar band (52 violations at
# best), and the free route after it stops on the restored guides
# (flow/eco2_held_route.tcl keeps that attempt). So the router starts from
# the 1.1 wiring as it is: no wire is destroyed, and it moves a 1.1 wire
# only where a tie net needs the room. The 1.1 nets that it rewires are
# listed below. A stop on a pin without an access point (DRT-1231) fails
# the stage: there is no fallback that routes every net again.
if {[catch {detailed_route -output_drc $build_dir/reports/eco2_drc.rpt -verbose 1 -droute_end_iter 64} message]} {
    error "eco2: detailed route failed, with no fallback: $message"
}
set violations [detailed_route_num_drvs]
puts "eco2: detailed route, $violations violations"
set moved [lmap {name state} $start_cells { expr {[inst_state [$block findInst $name]] eq $state ? [continue] : $name} }]
fail_on eco2 [lmap name $moved { string cat "1.1 cell moved in the route: " $name }]

# 1.1 WIRING
# Every net of the start keeps a wire, only tie nets are new, and every 1.1
# net whose wiring differs from the start is listed.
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
puts "eco2: $compared nets compared with the start, [llength $rewired] rewired, [llength $problems] lost or new, [llength $tie_wires] tie nets wired"
if {[llength $tie_wires] != [llength $open_nets]} {
    lappend problems "[llength $tie_wires] tie nets wired, [llength $open_nets] were open"
}

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# REPORT
set report $build_dir/reports/eco2.txt
set handle [open $report a]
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
