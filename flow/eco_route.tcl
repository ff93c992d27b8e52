source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set eco_stage $::env(ECO_STAGE)
set database $build_dir/${eco_stage}_global.odb
load_design $database
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
set violations [eco_detailed_route $build_dir/reports/${eco_stage}_drc.rpt $database]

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
