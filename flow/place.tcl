source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $build_dir/pdn.odb
read_constraints constraints/laholm_tess_func.sdc

# The scan controls are left free in the flow, unlike in sign-off's modes, so
# that repair buffers the scan enable and later repairs hold on shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable reaches every flop. A fanout limit makes repair build it a
# tree, where slew repair alone strings one long chain of buffers.
set_max_fanout 24 [current_design]

# ROUTING LAYERS
# Signals stay on M2 to M7, so M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# FENCES
source [file join [file dirname [info script]] regions.tcl]

# GLOBAL PLACEMENT
global_placement -density 0.60

# The detailed placer keeps every other cell out of a region, so the repair
# buffers that the crossbar nets need inside the band would find no site. The
# fences therefore guide global placement only and are removed here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
stitch_scan_chains
global_connect

# CONSTRAINTS AS SIGN-OFF READS THEM
# Every endpoint is constrained once the chains are stitched, with the scan
# controls under the SDC's case analysis again for the check.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
check_constraints
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# PORT BUFFERS
# Each signal port meets one buffer at its pin, so that a neighbour sees one
# known load or driver and the port's timing does not move with the logic
# behind it. The scan controls are free here, so buffer_ports takes them too.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
# Every violating endpoint is repaired, not only the worst, because a long
# wire into one register (the conflict flag, for one) otherwise stays behind.
repair_timing -setup

# DETAILED PLACEMENT
# Cells are mirrored at the start of the clock-tree stage, in a new
# session, since in this one the result varied from run to run.
detailed_placement
check_placement -verbose
check_macros

# SUPPLIES OF THE SCAN GATES AND REPAIR BUFFERS
global_connect
check_supply_pins

# REPORTS AT SS
estimate_parasitics -placement
set report $build_dir/reports/place_timing.txt
file delete $report
set handle [open $report w]
puts $handle [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
close $handle
report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -3 $report]

write_db $build_dir/place.odb
