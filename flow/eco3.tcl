source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco2_nets.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# START DATABASE
# The release 1.2 database and its extraction. Nothing in the base layers
# may change, so the fill stays in place and no cell is placed or legalized.
set start $::env(ECO_START)
load_design $start.odb
read_built_constraints constraints/laholm_tess_func.sdc
set_parasitic_models
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner ${start}_$corner.spef
}
set setup_start [worst_slack ss max]
set hold_start [worst_slack ff min]
puts [format "eco3: start database, setup %.1f ps at SS, hold %.1f ps at FF" $setup_start $hold_start]

# TWO SESSIONS
# The choice session joins the fix and times each place for the flag flop,
# and writes the choice. The edit session makes the fix again on a fresh
# database inside the incremental route, because the global router takes
# every net that was touched in its session, even one put back as it was,
# as a net to route again.
set session $::env(ECO3_SESSION)
file mkdir $build_dir/reports
set cells [cell_states]
set pins [net_pins]
if {$session eq "edit"} {
    set wired [write_wire_digests $build_dir/reports/eco3_wires_start.tsv]
    puts "eco3: wiring of $wired nets recorded"
    global_route -start_incremental
}

# REGISTERS BY RTL NAME
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco3: no register $name" }
    set inst [dict get $::registers $name]
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} { error "eco3: $name is not a scan flop" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco3: [$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {name} { pin_net [register $name] QN }

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco3: no net $name" }
    return $net
}

# 1.2 NETS THAT THE FIX READS
# The flops have only QN, so every register term is its inverse. The
# decode nets of ECO 1 that carry no address bit 0 to 2 are reused.
set address_0_n [inverted {u_reg_bridge.register_address[0]}]
set address_1_n [inverted {u_reg_bridge.register_address[1]}]
set address_2_n [inverted {u_reg_bridge.register_address[2]}]
set address_3_n [inverted {u_reg_bridge.register_address[3]}]
set address_9_n [inverted {u_reg_bridge.register_address[9]}]
set state_0_n [inverted {u_reg_bridge.state[0]}]
set state_1_n [inverted {u_reg_bridge.state[1]}]
set write_n [inverted u_reg_bridge.access_write]
set notice_0_n [inverted {u_reg_bridge.notice_state[0]}]
set notice_1_n [inverted {u_reg_bridge.notice_state[1]}]
set fabric_notice_n [inverted u_reg_bridge.u_fabric_reset_notice_sync.q]
set fabric_echo_n [inverted u_reg_bridge.fabric_reset_echo]
set data_2_n [inverted {u_reg_bridge.register_write_data[2]}]
set busy [inverted u_registers.idle_level]
set address_high [existing_net eco1_address_high]
set write_access [existing_net eco1_clear_access]
set status_upper [existing_net eco1_status_upper]

# The register bank's reset is the B input of the gate that ECO 1 built for
# the release error flag's next state.
set flag_next [$block findInst eco1_gate_flag_next]
if {$flag_next eq "NULL" || [[$flag_next getMaster] getName] ne "AOI21x1_ASAP7_75t_L"} {
    error "eco3: eco1_gate_flag_next is not the AOI21 of ECO 1"
}
set reset [pin_net $flag_next B]
puts "eco3: register bank reset [$reset getName]"

set read_bit_2 [register {u_reg_bridge.acknowledge_read_data[2]}]
set read_bit_8 [register {u_reg_bridge.acknowledge_read_data[8]}]
set read_next_2 [pin_net $read_bit_2 D]
set read_next_8 [pin_net $read_bit_8 D]

# CLOCK LEAF CANDIDATES
# Leaves of the ungated core_clk tree that clock register bank flops, the
# nearest first. A leaf behind a clock gate or on the macro taps is left out,
# because the flag must see every cycle in which it can set or clear.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] ungated] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin; break }
        }
        if {$driver eq ""} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return [list "" $master] }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc leaf_flops {net} {
    set flops {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} { lappend flops $inst }
    }
    return $flops
}

set leaves [dict create]
dict for {name inst} $registers {
    if {![string match u_registers.* $name] && ![string match u_reg_bridge.* $name]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[lindex [clock_root $net] 0] ne "core_clk"} continue
    dict set leaves [$net getName] $net
}
set flag_spares {spare_0_3_SDFH_0 spare_0_3_SDFH_1}
set candidates {}
foreach spare $flag_spares {
    set spare_xy [inst_xy [$block findInst $spare]]
    set near [lsort -real -index 0 [lmap net [dict values $leaves] {
        set flops [leaf_flops $net]
        list [tcl::mathfunc::min {*}[lmap flop $flops { distance [inst_xy $flop] $spare_xy }]] $net
    }]]
    foreach item [lrange $near 0 2] {
        set net [lindex $item 1]
        set followers [lsort -real -index 0 [lmap flop [leaf_flops $net] {
            if {[string match spare_* [$flop getName]] || [[$flop findITerm SI] getNet] eq "NULL"} continue
            list [distance [inst_xy $flop] $spare_xy] $flop
        }]]
        foreach follower [lrange $followers 0 2] {
            lappend candidates [list $spare $net [lindex $follower 1]]
        }
    }
}
puts "eco3: [dict size $leaves] ungated register bank leaves, [llength $candidates] flag placements to time"

# LEAF ARRIVALS BEFORE
# The clock arrival at every flop of each candidate leaf on the 1.2
# extraction, for the comparison with the ECO's extraction.
if {$session eq "choice"} {
    set handle [open $build_dir/reports/eco3_leaf_arrivals_start.tsv w]
    set done {}
    foreach candidate $candidates {
        foreach flop [leaf_flops [lindex $candidate 1]] {
            set name [$flop getName]
            if {$name in $done} continue
            lappend done $name
            set times [clock_arrival_ps $name/CLK core_clk]
            if {![dict size $times]} { error "eco3: no core_clk arrival at $name/CLK" }
            puts $handle [format "%s\t%s\t%.2f\t%.2f" [[lindex $candidate 1] getName] $name [dict get $times ss] [dict get $times ff]]
        }
    }
    close $handle
}

# SPARES
# A spare is free while every input is on a tie of its own cluster and its
# output is open. dont_touch is cleared on the spares that are taken and on
# the nets that change, and set again on the ties.
set used {}
set tie_nets {}
proc take_spare {name type} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco3: no spare $name" }
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_L"} { error "eco3: $name is not a $type" }
    regexp {^(spare_\d+_\d+)_} $name -> cluster
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$pin getNet]
        if {[$pin isOutputSignal]} {
            if {$net ne "NULL"} { error "eco3: $name drives [$net getName], so it is not free" }
            continue
        }
        if {$net eq "NULL" || ![string match ${cluster}_tie_* [$net getName]]} {
            error "eco3: $name/[[$pin getMTerm] getName] is not on a tie of $cluster, so the spare is not free"
        }
        $net setDoNotTouch 0
        lappend ::tie_nets $net
    }
    $inst setDoNotTouch 0
    return $inst
}

# Moves an input of a taken spare from its tie to a net of the fix.
proc join_pin {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# One gate of the fix: a free spare, its inputs on the given nets and its
# output on a new net of the given name.
proc spare_gate {name type output inputs} {
    set inst [take_spare $name $type]
    foreach {pin net} $inputs { join_pin $inst $pin $net }
    set output_net [add_net $output]
    [$inst findITerm Y] connect $output_net
    lappend ::used [list $name $type $output [lmap {pin net} $inputs { string cat $pin = [$net getName] }]]
    return $output_net
}

# CONFIG_ERROR SET
# A write of word 0x001 or 0x002 with the bridge clear low, while STATUS
# returns IDLE 0. The bridge clear's own reset term is left to the flag's
# next state, which takes the register bank's reset directly.
set access_high_n [spare_gate spare_0_2_NAND2_0 NAND2x1 eco3_access_high_n [list A $write_access B $address_high]]
set notice_quiet_n [spare_gate spare_0_2_NAND2_1 NAND2x1 eco3_notice_quiet_n [list A $notice_0_n B $notice_1_n]]
set fabric_quiet_n [spare_gate spare_0_2_NAND2_2 NAND2x1 eco3_fabric_quiet_n [list A $fabric_notice_n B $fabric_echo_n]]
set write_common [spare_gate spare_0_2_NOR2_0 NOR2x1 eco3_write_common [list A $access_high_n B $notice_quiet_n]]
set word_low [spare_gate spare_0_1_XOR2_0 XOR2x1 eco3_word_low [list A $address_1_n B $address_0_n]]
set upper_zero_n [spare_gate spare_0_1_NAND2_2 NAND2x1 eco3_upper_zero_n [list A $address_9_n B $address_3_n]]
set state_word_n [spare_gate spare_0_2_NAND2_3 NAND2x1 eco3_state_word_n [list A $state_1_n B $address_2_n]]
set busy_word_n [spare_gate spare_0_3_NAND2_0 NAND2x1 eco3_busy_word_n [list A $word_low B $busy]]
set config_upper [spare_gate spare_0_2_NOR2_1 NOR2x1 eco3_config_upper [list A $fabric_quiet_n B $upper_zero_n]]
set config_lower [spare_gate spare_0_2_NOR2_3 NOR2x1 eco3_config_lower [list A $state_word_n B $busy_word_n]]
set config_common_n [spare_gate spare_0_3_NAND2_1 NAND2x1 eco3_config_common_n [list A $write_common B $config_upper]]
set config_lower_n [spare_gate spare_0_3_INV_0 INVx2 eco3_config_lower_n [list A $config_lower]]
set config_set [spare_gate spare_0_3_NOR2_0 NOR2x1 eco3_config_error_set [list A $config_common_n B $config_lower_n]]

# CONFIG_ERROR CLEAR
# A write of word 0x004 with data bit 2 high, on the same qualification.
set status_data [spare_gate spare_0_1_NOR2_3 NOR2x1 eco3_status_data [list A $address_2_n B $data_2_n]]
set status_lower_n [spare_gate spare_0_3_NAND2_2 NAND2x1 eco3_status_lower_n [list A $status_upper B $status_data]]
set status_lower [spare_gate spare_0_2_NOR2_2 NOR2x1 eco3_status_lower [list A $fabric_quiet_n B $status_lower_n]]
set config_clear_n [spare_gate spare_0_3_NAND2_3 NAND2x1 eco3_config_error_clear_n [list A $write_common B $status_lower]]

# STATUS READ
# The read data register loads in access (state 1) of a read, and the
# terms of bits 2 and 8 are ORed in at its D pins.
set status_access [spare_gate spare_0_1_NOR2_0 NOR2x1 eco3_status_access [list A $address_2_n B $state_0_n]]
set status_upper_n [spare_gate spare_0_1_NAND2_0 NAND2x1 eco3_status_upper_n [list A $address_high B $status_upper]]
set status_read_n [spare_gate spare_0_1_NAND2_1 NAND2x1 eco3_status_access_n [list A $status_access B $write_n]]
set status_read [spare_gate spare_0_1_NOR2_1 NOR2x1 eco3_status_read [list A $status_upper_n B $status_read_n]]
set read_8_n [spare_gate spare_0_1_NOR2_2 NOR2x1 eco3_read_data_8_n [list A $read_next_8 B $status_read]]
set read_8 [spare_gate spare_0_1_INV_0 INVx2 eco3_read_data_8_d [list A $read_8_n]]

# FLAG
# The flop's QN is the flag's inverse. Its clock, scan enable and scan input
# are chosen below, so they stay on their tie until then.
set flag_n [add_net eco3_config_error_n]
set flag [spare_gate spare_0_3_INV_1 INVx2 eco3_config_error [list A $flag_n]]
set hold_n [spare_gate spare_0_3_AOI22_0 AOI22x1 eco3_config_error_hold_n [list A1 $config_set A2 $config_set B1 $flag B2 $config_clear_n]]
set flag_d [spare_gate spare_0_3_NOR2_1 NOR2x1 eco3_config_error_d [list A $reset B $hold_n]]
set read_2_n [spare_gate spare_0_1_AOI22_0 AOI22x1 eco3_read_data_2_n [list A1 $status_read A2 $flag B1 $read_next_2 B2 $read_next_2]]
set read_2 [spare_gate spare_0_1_INV_1 INVx2 eco3_read_data_2_d [list A $read_2_n]]
[$read_bit_2 findITerm D] disconnect
[$read_bit_2 findITerm D] connect $read_2
[$read_bit_8 findITerm D] disconnect
[$read_bit_8 findITerm D] connect $read_8
puts "eco3: [llength $used] spare gates joined"

# FLAG ON A LEAF
# The spare flop joins the leaf's clock and its follower's scan enable, and
# goes into the chain just ahead of the follower.
proc join_flag {spare leaf follower} {
    set inst [take_spare $spare SDFHx1]
    set scan_in [pin_net $follower SI]
    join_pin $inst CLK $leaf
    join_pin $inst SE [pin_net $follower SE]
    join_pin $inst SI $scan_in
    join_pin $inst D $::flag_d
    [$inst findITerm QN] connect $::flag_n
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect $::flag_n
    return $scan_in
}

proc leave_flag {spare follower scan_in ties} {
    set inst [$::block findInst $spare]
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect $scan_in
    foreach {pin tie} $ties {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $tie
    }
    [$inst findITerm QN] disconnect
    $inst setDoNotTouch 1
}

proc slack_at {pin corner min_max} {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} { error "eco3: no pin $pin" }
    set paths [find_timing_paths -path_delay $min_max -scenes $corner -to $found]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

# Every net that the fix changed gets the placement estimate, and the rest
# keep the 1.2 extraction. Within the search the nets of a placement that
# was left again keep their estimate, which touches no other placement's
# figures, and the chosen one is timed on a fresh extraction.
proc estimate_changed {{fresh 0}} {
    if {$fresh} {
        estimate_parasitics -placement
        foreach corner {ss ff} {
            read_spef -corner $corner ${::start}_$corner.spef
        }
    }
    set changed [lmap net [changed_nets $::pins {}] { expr {[dict exists $::pins [$net getName]] || [string match eco3_* [$net getName]] ? $net : [continue]} }]
    estimate_nets $changed
    return $changed
}

# Hold and setup of the two new scan hops, the flag's D and every flop of
# the leaf, at SS and FF, with the scan enable free as in the flow, so that
# both modes' paths are timed.
proc time_placement {spare leaf follower} {
    set pins [list $spare/SI [$follower getName]/SI $spare/D]
    foreach flop [leaf_flops $leaf] {
        foreach pin {D SI} { lappend pins [$flop getName]/$pin }
    }
    set hold {}
    set setup {}
    foreach pin [lsort -unique $pins] {
        foreach corner {ss ff} {
            set slack [slack_at $pin $corner min]
            if {$slack ne ""} { lappend hold $slack }
        }
        set slack [slack_at $pin ss max]
        if {$slack ne ""} { lappend setup $slack }
    }
    set spare_hold [slack_at $spare/SI ff min]
    set follower_hold [slack_at [$follower getName]/SI ff min]
    if {$spare_hold eq "" || $follower_hold eq "" || [slack_at $spare/D ff min] eq ""} {
        return [list untimed untimed [worst_slack ss max] [worst_slack ff min] untimed untimed]
    }
    list [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup] [worst_slack ss max] [worst_slack ff min] $spare_hold $follower_hold
}

if {$session eq "choice"} {
    estimate_changed
    set results {}
    foreach candidate $candidates {
        lassign $candidate spare leaf follower
        set inst [$block findInst $spare]
        set ties {}
        foreach pin {CLK D SE SI} { lappend ties $pin [pin_net $inst $pin] }
        set scan_in [join_flag $spare $leaf $follower]
        estimate_changed
        set figures [time_placement $spare $leaf $follower]
        lappend results [concat [list $spare [$leaf getName] [$follower getName]] $figures]
        puts "eco3: $spare on [$leaf getName] ahead of [$follower getName], leaf hold, leaf setup, worst setup and worst hold [lrange $figures 0 3] ps"
        leave_flag $spare $follower $scan_in $ties
    }

    # CHOICE
    # Hold on the estimate must keep 12 ps, twice the 6 ps goal, because the
    # extraction read up to 6.6 ps apart from the estimate in ECO 1. Among the
    # placements that keep it and the setup goal, the one with the most hold.
    set handle [open $build_dir/reports/eco3_candidates.tsv w]
    puts $handle "spare\tleaf\tfollower\tleaf_hold_ps\tleaf_setup_ps\tworst_setup_ss_ps\tworst_hold_ff_ps\tspare_si_hold_ff_ps\tfollower_si_hold_ff_ps"
    foreach result $results { puts $handle [join $result \t] }
    close $handle
    set fit [lmap result $results { expr {[string is double [lindex $result 3]] && [lindex $result 3] >= 12.0 && [lindex $result 4] >= 10.0 && [lindex $result 5] >= 10.0 && [lindex $result 6] >= 6.0 ? $result : [continue]} }]
    if {![llength $fit]} { error "eco3: no flag placement keeps 12 ps of hold on its leaf and the setup goal" }
    set handle [open $build_dir/reports/eco3_choice.txt w]
    puts $handle [join [lrange [lindex [lsort -real -decreasing -index 3 $fit] 0] 0 2] \t]
    close $handle
    puts "eco3: chosen [exec cat $build_dir/reports/eco3_choice.txt]"
    exit
}

# CHOSEN PLACEMENT
set handle [open $build_dir/reports/eco3_choice.txt]
lassign [split [string trim [read $handle]] \t] spare leaf_name follower_name
close $handle
set leaf [$block findNet $leaf_name]
set follower [$block findInst $follower_name]
if {$leaf eq "NULL" || $follower eq "NULL" || $spare ni $flag_spares} { error "eco3: the choice names no leaf, follower or flag spare of this database" }
join_flag $spare $leaf $follower
lappend used [list $spare SDFHx1 eco3_config_error_n [list CLK=$leaf_name SE=[[pin_net $follower SE] getName] SI=[[pin_net [$block findInst $spare] SI] getName] D=eco3_config_error_d]]
puts "eco3: flag $spare on $leaf_name, ahead of $follower_name in its chain"

# The free spare flop and every tie keep dont_touch.
foreach other $flag_spares {
    if {$other ne $spare} { [$block findInst $other] setDoNotTouch 1 }
}
foreach net [lsort -unique $tie_nets] { $net setDoNotTouch 1 }

# LEAF ARRIVALS BEFORE
# The chosen leaf's flops with their 1.2 arrivals from the choice session.
set handle [open $build_dir/reports/eco3_leaf_arrivals_start.tsv]
set lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $build_dir/reports/eco3_leaf_start.tsv w]
foreach line $lines {
    if {[lindex [split $line \t] 0] eq $leaf_name} { puts $handle [join [lrange [split $line \t] 1 end] \t] }
}
close $handle

# FROZEN BASE LAYERS
# No cell may be added, removed, moved or resized, and the fill stays.
set changed_cells [changed_cells $cells]
fail_on eco3 [lmap name $changed_cells { string cat "cell added, removed, moved or resized: " $name }]

# PRE-ROUTE TIMING
set changed [estimate_changed 1]
set setup_fix [worst_slack ss max]
set hold_fix [worst_slack ff min]
puts [format "eco3: with the fix estimated, setup %.1f ps at SS, hold %.1f ps at FF" $setup_fix $hold_fix]
write_db $build_dir/eco_connect.odb

# GATE LIST AS BUILT
set handle [open $build_dir/reports/eco3_gates.tsv w]
puts $handle "spare\ttype\toutput\tinputs"
foreach gate $used { puts $handle "[lindex $gate 0]\t[lindex $gate 1]\t[lindex $gate 2]\t[join [lindex $gate 3] { }]" }
close $handle

# GLOBAL ROUTE OF THE CHANGED NETS
# Every net whose pins changed loses its wire and is routed again whole:
# the leaf, the scan hop, the two read data nets, the reused 1.2 nets and
# the ties that lost pins.
set rerouted {}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
    }
}
global_route -end_incremental -allow_congestion
set handle [open $build_dir/reports/eco3_changed_nets.txt w]
puts $handle [join [lsort [lmap net $changed { $net getName }]] \n]
close $handle

# REPORT
set report $build_dir/reports/eco3.txt
set handle [open $report w]
puts $handle [format "start_setup_wns_ss_ps %.1f" $setup_start]
puts $handle [format "start_hold_wns_ff_ps %.1f" $hold_start]
puts $handle [format "estimated_setup_wns_ss_ps %.1f" $setup_fix]
puts $handle [format "estimated_hold_wns_ff_ps %.1f" $hold_fix]
puts $handle "spares_used [llength $used]"
puts $handle "flag_spare $spare"
puts $handle "flag_leaf $leaf_name"
puts $handle "flag_follower $follower_name"
puts $handle "cells_added_removed_moved_resized [llength $changed_cells]"
puts $handle "nets_changed [llength $changed]"
puts $handle "wires_destroyed [llength $rerouted]"
puts $handle "nets_to_route [llength [unwired_nets]]"
close $handle
puts [exec cat $report]

write_db $build_dir/eco_global.odb
