source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# START DATABASE
# The release 1.0 database and its extraction. The incremental route is
# opened before any edit, so that the router sees every change, and the
# 1.0 extraction is read over the placement estimate, so that only the nets
# that the ECO changes are estimated.
set start $::env(ECO_START)
load_design $start.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
set_dont_use $::env(DONT_USE_CELLS)
bar_slvt
set_global_routing_layer_adjustment M2-M7 0.0
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner ${start}_$corner.spef
}
set setup_start [worst_slack ss max]
set hold_start [worst_slack ff min]
puts [format "eco1: start database, setup %.1f ps at SS, hold %.1f ps at FF" $setup_start $hold_start]

set cells [cell_states]
set pins [net_pins]

# REGISTERS BY RTL NAME
# Synthesis appends the cell type to each register's name and the database
# escapes its brackets, so both are stripped for the lookup.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco1: no register $name" }
    set inst [dict get $::registers $name]
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} { error "eco1: $name is not a scan flop" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}

# The flops have only an inverted output, so every term below is written
# on QN.
proc inverted {name} { pin_net [register $name] QN }

proc add_cell {name master connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set points {}
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend points [pin_xy $iterm] }
        }
    }
    lassign [centroid $points] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc output {inst} { [$inst findITerm Y] getNet }

# RELEASE ERROR FLAG INPUTS
set new_cells {}
set event [register u_registers.release_error_event]
set event_n [pin_net $event QN]
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_n [inverted "u_reg_bridge.register_address\[$bit\]"]
}
set state0_n [inverted {u_reg_bridge.state[0]}]
set state1_n [inverted {u_reg_bridge.state[1]}]
set write_n [inverted u_reg_bridge.access_write]
set notice0_n [inverted {u_reg_bridge.notice_state[0]}]
set notice1_n [inverted {u_reg_bridge.notice_state[1]}]
set fabric_notice_n [inverted u_reg_bridge.u_fabric_reset_notice_sync.q]
set fabric_echo_n [inverted u_reg_bridge.fabric_reset_echo]

# The register bank's reset is the other input of the gate that loads the
# event register (release_error and not reset).
set event_gate [[lindex [lmap pin [[pin_net $event D] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getInst]
if {[[$event_gate getMaster] getName] ni {NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L}} {
    error "eco1: [$event_gate getName] loading the event register is not a NOR2"
}
set ring_error_n [inverted u_ring_ctrl.release_error]
set reset {}
foreach pin {A B} {
    set net [pin_net $event_gate $pin]
    if {$net ne $ring_error_n} { set reset $net }
}
if {$reset eq "" || $reset eq $ring_error_n} { error "eco1: no reset input on [$event_gate getName]" }
puts "eco1: register bank reset [$reset getName], event register on [[pin_net $event CLK] getName]"

# FLAG REGISTER
# On the event register's own leaf and scan-enable buffer, and stitched into
# its chain just ahead of it.
set flag_d [add_net eco1_release_error_flag_d]
set flag_n [add_net eco1_release_error_flag_n]
set scan_before [pin_net $event SI]
set flag [add_cell {u_registers.release_error_flag$_SDFF_PP0_} SDFHx1_ASAP7_75t_L \
    [list CLK [pin_net $event CLK] D $flag_d SE [pin_net $event SE] SI $scan_before QN $flag_n]]
[$event findITerm SI] disconnect
[$event findITerm SI] connect $flag_n

# WRITE OF RELEASE_ERROR_COUNT
# register_write is not reset and access (state 1) and write, and the count
# is at word 0x00D. The bridge's clear also holds the reset, which the flag
# takes directly.
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set high [add_cell eco1_gate_address_high AND5x1_ASAP7_75t_L [list A $a4 B $a5 C $a6 D $a7 E $a8 Y [add_net eco1_address_high]]]
set clear_upper [add_cell eco1_gate_clear_upper AND5x1_ASAP7_75t_L \
    [list A $a9 B $a1 C $state1_n D $notice0_n E $notice1_n Y [add_net eco1_clear_upper]]]
set clear_ones [add_cell eco1_gate_clear_ones NOR3x1_ASAP7_75t_L [list A $a0 B $a2 C $a3 Y [add_net eco1_clear_ones]]]
set clear_access [add_cell eco1_gate_clear_access NOR2x1_ASAP7_75t_L [list A $state0_n B $write_n Y [add_net eco1_clear_access]]]
set clear_lower [add_cell eco1_gate_clear_lower AND4x1_ASAP7_75t_L \
    [list A $fabric_notice_n B $fabric_echo_n C [output $clear_ones] D [output $clear_access] Y [add_net eco1_clear_lower]]]

# FLAG NEXT STATE
# keep_n is clear or not flag, and the flag loads not reset and (event or
# not keep_n), so a drop in the cycle of the clear sets it.
set keep_n [add_cell eco1_gate_flag_keep_n AO31x2_ASAP7_75t_L \
    [list A1 [output $high] A2 [output $clear_upper] A3 [output $clear_lower] B $flag_n Y [add_net eco1_flag_keep_n]]]
add_cell eco1_gate_flag_next AOI21x1_ASAP7_75t_L [list A1 $event_n A2 [output $keep_n] B $reset Y $flag_d]

# STATUS[1] READ
# The read data register loads in access (state 1) of a read. For word
# 0x004 its bit 1 was 0, so the flag is ORed into its next state.
set status_zeros [add_cell eco1_gate_status_zeros NOR3x1_ASAP7_75t_L [list A $a2 B $state0_n C $flag_n Y [add_net eco1_status_zeros]]]
set status_upper [add_cell eco1_gate_status_upper AND5x1_ASAP7_75t_L \
    [list A $a0 B $a1 C $a3 D $a9 E $state1_n Y [add_net eco1_status_upper]]]
set status_read [add_cell eco1_gate_status_read AND4x1_ASAP7_75t_L \
    [list A [output $high] B [output $status_upper] C [output $status_zeros] D $write_n Y [add_net eco1_status_read]]]
set read_bit [register {u_reg_bridge.acknowledge_read_data[1]}]
set read_next [pin_net $read_bit D]
set read_or [add_net eco1_read_data_1_d]
[$read_bit findITerm D] disconnect
[$read_bit findITerm D] connect $read_or
add_cell eco1_gate_status_or OR2x2_ASAP7_75t_L [list A $read_next B [output $status_read] Y $read_or]
puts "eco1: [llength $new_cells] cells added for the release error flag"

# LEGALIZATION
# Every 1.0 cell is locked, so only the new cells move into free sites.
proc legalize_new_cells {} {
    set locked {}
    dict for {name state} $::cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# The estimator is set up again after the edits, without which the repair
# stops on an inconsistent state (EST-0104). Unchanged nets keep their 1.0
# extraction and the changed ones get the placement estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner ${start}_$corner.spef
}
estimate_nets [lmap net [changed_nets $pins [changed_cells $cells]] { expr {[dict exists $pins [$net getName]] ? $net : [continue]} }]
set setup_flag [worst_slack ss max]
set hold_flag [worst_slack ff min]
puts [format "eco1: with the flag, setup %.1f ps at SS, hold %.1f ps at FF" $setup_flag $hold_flag]
write_db $build_dir/flag.odb

# HOLD
# The 1.0 misses under 6 ps are all scan hops, with over 700 ps of setup.
# The margin is twice the allowance, for the repaired nets, which are only
# estimated here.
set flag_cells [llength $new_cells]
proc hold_slack {pin} {
    get_property [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins $pin]] 0] slack
}
set hold_ends {}
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max 12] {
    lappend hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
repair_timing -hold -hold_margin 12 -setup_margin 20
legalize_new_cells
estimate_nets [changed_nets $pins [changed_cells $cells]]
set setup_hold [worst_slack ss max]
set hold_hold [worst_slack ff min]
puts [format "eco1: after hold repair, setup %.1f ps at SS, hold %.1f ps at FF" $setup_hold $hold_hold]
write_db $build_dir/hold.odb

# Endpoints under the margin before the repair, with the 1.0 extracted slack
# and the estimate after it, for the comparison with the ECO's extraction.
set handle [open $build_dir/reports/eco1_hold_ends.tsv w]
foreach {pin slack} $hold_ends {
    puts $handle [format "%s\t%.2f\t%.2f" $pin $slack [hold_slack $pin]]
}
close $handle

# FROZEN PLACEMENT
# A 1.0 cell may keep its footprint in another Vt or size, and nothing else.
set moved {}
set resized {}
set removed {}
dict for {name state} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $state master x y orient
    lassign [inst_state $inst] now_master now_x now_y now_orient
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} { lappend moved $name }
    if {$now_master ne $master} {
        set before [[ord::get_db] findMaster $master]
        if {[[$inst getMaster] getWidth] > [$before getWidth]} { lappend moved "$name (grown from $master)" }
        lappend resized $name
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells] + [llength $removed]}]
fail_on eco1 [concat [lmap name $moved { string cat "1.0 cell moved: " $name }] [lmap name $removed { string cat "1.0 cell removed: " $name }]]

# ROUTING OF THE CHANGED NETS
set changed_cells [changed_cells $cells]
set changed_nets [changed_nets $pins $changed_cells]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
set rerouted [llength [unwired_nets]]

# REPORT
set report $build_dir/reports/eco1.txt
set handle [open $report w]
lassign [slvt_share] slvt total
puts $handle [format "start_setup_wns_ss_ps %.1f" $setup_start]
puts $handle [format "start_hold_wns_ff_ps %.1f" $hold_start]
puts $handle [format "flag_setup_wns_ss_ps %.1f" $setup_flag]
puts $handle [format "flag_hold_wns_ff_ps %.1f" $hold_flag]
puts $handle [format "setup_wns_ss_ps %.1f" $setup_hold]
puts $handle [format "hold_wns_ff_ps %.1f" $hold_hold]
puts $handle "cells_added $added"
puts $handle "flag_cells $flag_cells"
puts $handle "hold_cells [expr {$added - $flag_cells}]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_changed [llength $changed_nets]"
puts $handle "nets_to_route $rerouted"
puts $handle [format "slvt_cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
puts $handle "slew_misses [slew_misses]"
close $handle
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes ff -group_path_count 25 -endpoint_path_count 1 -format end >> $report
puts [exec head -17 $report]

write_db $build_dir/eco_global.odb
