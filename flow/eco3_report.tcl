source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# ECO 3 DATABASE AND ITS EXTRACTION
load_design $build_dir/final.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set block [ord::get_db_block]

set handle [open $build_dir/reports/eco3.txt]
set stage [read $handle]
close $handle
foreach key {flag_spare flag_leaf flag_follower} {
    if {![regexp -line "^$key (\\S+)\$" $stage -> value]} { error "eco3_report: no $key in the stage report" }
    set $key $value
}

# LEAF ARRIVALS
# Every flop of the flag's leaf, before (1.2 extraction, from the stage) and
# after (ECO 3 extraction), at SS and FF.
set handle [open $build_dir/reports/eco3_leaf_start.tsv]
set rows [split [string trim [read $handle]] \n]
close $handle
if {![llength $rows]} { error "eco3_report: no leaf arrivals from the stage" }
set report $build_dir/reports/eco3_leaf.txt
set handle [open $report w]
puts $handle [format "%-60s %9s %9s %9s %9s %7s %7s" flop ss_before ss_after ff_before ff_after ss_move ff_move]
set largest 0.0
foreach row $rows {
    lassign [split $row \t] name ss_before ff_before
    set times [clock_arrival_ps $name/CLK core_clk]
    if {![dict size $times]} { error "eco3_report: no core_clk arrival at $name/CLK" }
    set ss_after [dict get $times ss]
    set ff_after [dict get $times ff]
    set largest [expr {max($largest, abs($ss_after - $ss_before), abs($ff_after - $ff_before))}]
    puts $handle [format "%-60s %9.2f %9.2f %9.2f %9.2f %+7.2f %+7.2f" $name $ss_before $ss_after $ff_before $ff_after \
        [expr {$ss_after - $ss_before}] [expr {$ff_after - $ff_before}]]
}
set times [clock_arrival_ps $flag_spare/CLK core_clk]
if {![dict size $times]} { error "eco3_report: no core_clk arrival at $flag_spare/CLK" }
puts $handle [format "%-60s %9s %9.2f %9s %9.2f" $flag_spare - [dict get $times ss] - [dict get $times ff]]
puts $handle [format "largest_arrival_move_ps %.2f" $largest]

# FIX ENDPOINTS
# Hold and setup at the flag's D and scan input, its follower's scan input
# and the two read data bits, on the extraction.
proc slack_at {pin corner min_max} {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} { error "eco3_report: no pin $pin" }
    set paths [find_timing_paths -path_delay $min_max -scenes $corner -to $found]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}
set pins [list $flag_spare/D $flag_spare/SI $flag_follower/SI]
foreach inst [$block getInsts] {
    if {[string match {u_reg_bridge.acknowledge_read_data\[[28]\]*} [string map {\\ {}} [$inst getName]]]} { lappend pins [$inst getName]/D }
}
if {[llength $pins] != 5} { error "eco3_report: read data registers of bits 2 and 8 not found" }
puts $handle [format "%-60s %9s %9s %9s" endpoint hold_ff hold_ss setup_ss]
foreach pin $pins {
    set figures [lmap {corner side} {ff min ss min ss max} { slack_at $pin $corner $side }]
    if {[lsearch $figures {}] >= 0} { error "eco3_report: $pin is untimed at a corner" }
    puts $handle [format "%-60s %9.1f %9.1f %9.1f" $pin {*}$figures]
}
puts $handle [format "setup_wns_ss_ps %.1f" [worst_slack ss max]]
puts $handle [format "hold_wns_ff_ps %.1f" [worst_slack ff min]]
close $handle
puts [exec cat $report]
