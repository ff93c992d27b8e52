source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set eco_stage $::env(ECO_STAGE)
load_design $build_dir/${eco_stage}_global.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# NETS WITHOUT PIN ACCESS
# Nets on which an earlier attempt of this round stopped lose their wires.
# Once an attempt stops again on a listed net, the next one routes every
# signal net again from the kept guides.
set no_access $build_dir/${eco_stage}_no_access.txt
if {[file exists $no_access]} {
    set handle [open $no_access]
    set names [split [string trim [read $handle]] \n]
    close $handle
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: $name from $no_access is not a net" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: $name routed again"
    }
    if {[llength $names] > [llength [lsort -unique $names]]} {
        set count 0
        foreach net [$block getNets] {
            if {![signal_net $net] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
        puts "eco: every signal net routed again ($count wires destroyed)"
    }
}

# DETAILED ROUTE
set violations [eco_detailed_route $build_dir/reports/${eco_stage}_drc.rpt $no_access]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# REPORT
set report $build_dir/reports/$eco_stage.txt
set handle [open $report a]
puts $handle "router_violations $violations"
close $handle

# VERDICT
# A database with router markers or an unrouted net never reaches the
# final stage.
set problems {}
if {$violations > 0} { lappend problems "$violations violations after detailed route" }
foreach net [unwired_nets] { lappend problems "[$net getName] has no wire" }
if {[llength $problems]} { write_db $build_dir/${eco_stage}_rejected.odb }
fail_on eco $problems

write_db $build_dir/$eco_stage.odb
