source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# HOLD OF THE REPAIRED ENDPOINTS ON THE EXTRACTION
# The endpoints that the ECO's hold repair took on, each with its 1.0
# extracted slack, the repair's estimate and the ECO's own extraction.
load_design $build_dir/final.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

set handle [open $build_dir/reports/eco1_hold_ends.tsv]
set rows [split [string trim [read $handle]] \n]
close $handle
if {![llength $rows]} { error "eco1: no endpoints in eco1_hold_ends.tsv" }

set report $build_dir/reports/eco1_hold_compare.txt
set out [open $report w]
puts $out [format "%-60s %8s %8s %8s %8s" endpoint "1.0" estimate extracted change]
set changes {}
foreach row $rows {
    lassign [split $row \t] pin start estimate
    set extracted [get_property [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins $pin]] 0] slack]
    lappend changes [expr {$extracted - $estimate}]
    puts $out [format "%-60s %8.1f %8.1f %8.1f %+8.1f" $pin $start $estimate $extracted [expr {$extracted - $estimate}]]
}
puts $out [format "extracted minus estimate: %.1f to %.1f ps over %d endpoints" \
    [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] [llength $changes]]
puts $out [format "setup_wns_ss_ps %.1f" [worst_slack ss max]]
puts $out [format "hold_wns_ff_ps %.1f" [worst_slack ff min]]
puts $out [format "hold_wns_ss_ps %.1f" [worst_slack ss min]]
close $out
puts [exec cat $report]
