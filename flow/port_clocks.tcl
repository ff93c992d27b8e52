# Clock arrival of each port register against the register mean, the later
# of SS and FF, in ps.
proc port_register_offsets {} {
    set means [lindex [register_arrivals_ps core_clk] 1]
    set offsets {}
    foreach pin [port_registers [functional_port_names]] {
        set times [clock_arrival_ps $pin core_clk]
        if {![dict size $times]} continue
        set late [expr {max([dict get $times ss] - [dict get $means ss], [dict get $times ff] - [dict get $means ff])}]
        set early [expr {min([dict get $times ss] - [dict get $means ss], [dict get $times ff] - [dict get $means ff])}]
        dict set offsets $pin [list $early $late]
    }
    return $offsets
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# Sizes a clock buffer for the least distance of its registers from the
# mean, and leaves it at that size.
proc best_master {buffer nets pins} {
    set best {}
    foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_nets $nets
        lassign [group_offsets $pins] early late
        set worst [expr {max(abs($early), abs($late))}]
        if {![llength $best] || $worst < [lindex $best 0]} {
            set best [list $worst $master $early $late]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_nets $nets
    return $best
}

proc group_offsets {pins} {
    set means [lindex [register_arrivals_ps core_clk] 1]
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set times [clock_arrival_ps $pin core_clk]
        foreach corner {ss ff} {
            set offset [expr {[dict get $times $corner] - [dict get $means $corner]}]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
        }
    }
    return [list $early $late]
}

# PORT REGISTER CLOCKS ON EXTRACTED PARASITICS
# The clock-tree stage balances the port registers on placement estimates,
# and extraction spreads them from -3..+20 ps to -26..+41 ps about the
# register mean. Here the tree is mended on the extracted database. The late
# port registers of one leaf net move to a new leaf buffer on the net above
# their leaf, or one level higher where that is not enough, at the size that
# brings them nearest the mean. The early
# ones of one leaf net get a delay buffer between them and their leaf.
# Returns the new buffers.
proc balance_port_clocks {limit prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set late_groups {}
    set early_groups {}
    dict for {pin offsets} [port_register_offsets] {
        lassign $offsets early late
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net [[$iterm getNet] getName]
        if {$late > $limit} { dict lappend late_groups $net $pin }
        if {$early < -$limit} { dict lappend early_groups $net $pin }
    }
    set added {}
    set higher {}
    set index 0

    # Late groups
    dict for {net_name pins} $late_groups {
        set leaf_net [$block findNet $net_name]
        set leaf [[$leaf_net getFirstOutput] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [[$leaf findITerm A] getNet] eq "NULL"} {
            puts "eco: [llength $pins] late port registers of $net_name left, their leaf is [[$leaf getMaster] getName]"
            continue
        }
        set parent_net [[$leaf findITerm A] getNet]
        set sources [list $parent_net]
        set parent_driver [$parent_net getFirstOutput]
        if {$parent_driver ne "NULL" && [[$parent_driver getInst] findITerm A] ne "NULL"} {
            set grand_net [[[$parent_driver getInst] findITerm A] getNet]
            if {$grand_net ne "NULL" && [$grand_net getName] ne "core_clk"} { lappend sources $grand_net }
        }
        set points {}
        foreach pin $pins { lappend points [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] }
        lassign [centroid $points] x y
        # Moves made for other groups change this one's arrivals too.
        lassign [group_offsets $pins] before_early before_late
        if {max(abs($before_early), abs($before_late)) <= $limit} {
            puts [format "eco: %d port registers of %s now at %.1f..%.1f ps, left" [llength $pins] $net_name $before_early $before_late]
            continue
        }

        # A leaf whose loads are all late moves up itself, or else the late
        # registers get a new leaf.
        set sinks [expr {[llength [$leaf_net getITerms]] - 1}]
        if {$sinks == [llength $pins]} {
            set buffer $leaf
            set net $leaf_net
        } else {
            set net [odb::dbNet_create $block ${prefix}_port_clock_net_$index]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${prefix}_port_clock_buf_$index]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                $iterm disconnect
                $iterm connect $net
            }
        }

        # The parent net is taken when it brings the group inside the limit,
        # so that the upper nets of the tree gain as few loads as possible.
        # Other groups go one level higher and are sized once all of them
        # hang there, because their new loads slow that net. Twenty groups
        # sized one at a time on one net of the fifth level slowed it by
        # 20 ps in one trial.
        set input [$buffer findITerm A]
        if {[$input getNet] eq "NULL"} { $input connect $parent_net }
        lassign [best_master $buffer [list $parent_net $net $leaf_net] $pins] worst master early late
        if {$worst <= $limit || [llength $sources] == 1} {
            puts [format "eco: %d port registers of %s from %.1f..%.1f to %.1f..%.1f ps, %s on %s" \
                [llength $pins] $net_name $before_early $before_late $early $late $master [$parent_net getName]]
        } else {
            set source [lindex $sources 1]
            $input disconnect
            $input connect $source
            $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
            lappend higher [list $buffer $net $pins $source $parent_net $net_name $before_early $before_late]
        }
        if {$buffer ne $leaf} { lappend added $buffer }
        incr index
    }
    foreach group $higher {
        lassign $group buffer net pins source parent_net net_name before_early before_late
        estimate_nets [list $source $parent_net $net]
    }
    foreach group $higher {
        lassign $group buffer net pins source parent_net net_name before_early before_late
        lassign [best_master $buffer [list $source $net] $pins] worst master early late
        puts [format "eco: %d port registers of %s from %.1f..%.1f to %.1f..%.1f ps, %s on %s" \
            [llength $pins] $net_name $before_early $before_late $early $late $master [$source getName]]
    }

    # Early groups
    dict for {net_name pins} $early_groups {
        lassign [group_offsets $pins] before_early before_late
        if {max(abs($before_early), abs($before_late)) <= $limit} {
            puts [format "eco: %d port registers of %s now at %.1f..%.1f ps, left" [llength $pins] $net_name $before_early $before_late]
            continue
        }
        set loads [lmap pin $pins { get_pins $pin }]
        set points {}
        foreach pin $pins { lappend points [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] }
        lassign [centroid $points] x y
        insert_buffer -net $net_name -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $x $y] -buffer_name ${prefix}_port_clock_delay_$index -net_name ${prefix}_port_clock_delay_net_$index
        set buffer [$block findInst ${prefix}_port_clock_delay_$index]
        estimate_nets [list [$block findNet $net_name] [[$buffer findITerm Y] getNet]]
        lassign [group_offsets $pins] early late
        puts [format "eco: %d port registers of %s from %.1f..%.1f to %.1f..%.1f ps, delay buffer" \
            [llength $pins] $net_name $before_early $before_late $early $late]
        lappend added $buffer
        incr index
    }
    return $added
}
