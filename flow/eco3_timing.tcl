source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set corner $::env(ECO3_CORNER)
set mode $::env(ECO3_MODE)
set start $::env(ECO_START)

# ONE CORNER AND ONE MODE A SESSION
# As sign-off times them, with the mode's own case analysis. The nets that
# the fix changed get the placement estimate, and the rest keep the 1.2
# extraction (one set of rules, so TT reads the slow corner's file).
read_db $build_dir/eco_connect.odb
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $::env(VIEWS_DIR)/fakeregfile_128x64.lib
read_liberty $::env(VIEWS_DIR)/fakeregfile_32x46.lib
set ::clock_tree_built 1
read_constraints constraints/laholm_tess_$mode.sdc
set_propagated_clock [all_clocks]
set_parasitic_models
estimate_parasitics -placement
read_spef ${start}_[expr {$corner eq "tt" ? "ss" : $corner}].spef
set block [ord::get_db_block]
set changed [split [string trim [exec cat $build_dir/reports/eco3_changed_nets.txt]] \n]
estimate_nets [lmap name $changed { $block findNet $name }]

# ENDPOINTS OF THE FIX
# Both scan hops, the flag's D, the two read data bits, and every flop of
# the flag's leaf.
set handle [open $build_dir/reports/eco3.txt]
set report [read $handle]
close $handle
foreach key {flag_spare flag_leaf flag_follower} {
    if {![regexp -line "^$key (\\S+)\$" $report -> value]} { error "eco3: no $key in the stage report" }
    set $key $value
}
set pins [list $flag_spare/D $flag_spare/SI $flag_follower/SI]
foreach bit {2 8} {
    foreach inst [$block getInsts] {
        if {[string match "u_reg_bridge.acknowledge_read_data\\\[$bit\\\]*" [string map {\\ {}} [$inst getName]]]} { lappend pins [$inst getName]/D }
    }
}
if {[llength $pins] != 5} { error "eco3: read data registers of bits 2 and 8 not found" }
foreach pin [[$block findNet $flag_leaf] getITerms] {
    if {[[$pin getMTerm] getName] ne "CLK"} continue
    foreach name {D SI} { lappend pins [[$pin getInst] getName]/$name }
}

proc slack_at {pin min_max} {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} { error "eco3: no pin $pin" }
    set paths [find_timing_paths -path_delay $min_max -to $found]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

# REPORT
# Hold keeps 12 ps at the fix's endpoints on this estimate, and the block
# keeps its goals (hold 6 ps, setup 10 ps).
set file $build_dir/reports/eco3_timing_${mode}_$corner.txt
set handle [open $file w]
set problems {}

# The functional mode times the flag's D and the shift mode both scan hops,
# so each of those must have a hold path there.
set required [expr {$mode eq "func" ? [list $flag_spare/D] : [list $flag_spare/SI $flag_follower/SI]}]
foreach pin $required {
    if {[slack_at $pin min] eq ""} { lappend problems "no hold path to $pin" }
}
foreach pin [lsort -unique $pins] {
    set hold [slack_at $pin min]
    set setup [slack_at $pin max]
    puts $handle [format "%s\thold %s\tsetup %s" $pin [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}] [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
    if {$hold ne "" && $hold < 12.0} { lappend problems [format "hold %.1f ps at %s" $hold $pin] }
    if {$setup ne "" && $setup < 10.0} { lappend problems [format "setup %.1f ps at %s" $setup $pin] }
}
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $handle [format "worst_setup_ps %.1f" $worst_setup]
puts $handle [format "worst_hold_ps %.1f" $worst_hold]
if {$worst_setup < 10.0} { lappend problems [format "worst setup %.1f ps" $worst_setup] }
if {$worst_hold < 6.0} { lappend problems [format "worst hold %.1f ps" $worst_hold] }
puts $handle "problems [llength $problems]"
close $handle
puts [exec cat $file]
fail_on "eco3 $mode $corner" $problems
