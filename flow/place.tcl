source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $build_dir/pdn.odb
read_sdc constraints/laholm_tess_func.sdc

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

# GLOBAL PLACEMENT
global_placement -density 0.60

# SCAN CHAINS
stitch_scan_chains
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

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
