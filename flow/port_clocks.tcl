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
proc best_master {buffer nets pins {masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}}} {
    set best {}
    foreach master $masters {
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

# Clock nets from a pin up to the clock port, nearest first.
proc clock_path_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $nets] < 32} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PREDICTED OFFSETS
# The register mean moves by less than a ps with one group's move, so it
# is measured once for each step of the balancing. A net read from SPEF
# keeps its extracted parasitics when it is estimated again, so a new load
# on an old clock net would not be seen. The step therefore works on
# placement estimates of every net and predicts the extracted arrival of a
# register from the nearest point above it whose path to the clock port is
# unchanged: its own clock pin, or else the sinks of the lowest clock net
# on its path that still hangs where it did. The extracted arrival there
# is taken as measured, and the estimated delay below it is stretched by
# the ratio of the extracted to the estimated register mean.
# In one build a group that moved two levels up, predicted on the change
# of its estimate alone, came out 24 to 27 ps earlier than predicted,
# because the extraction stretch of the levels that it left was counted
# as if they were still on its path.
proc predicted_offset {pin} {
    set times [clock_arrival_ps $pin core_clk]
    set nets [clock_path_nets [sta::sta_to_db_pin [get_pins $pin]]]
    set reference {}
    if {[dict exists $::port_clock_sinks $pin]} {
        set net [dict get $::port_clock_sinks $pin net]
        if {[dict get $::port_clock_net_paths $net] eq $nets} {
            set reference [dict get $::port_clock_sinks $pin]
        }
    }
    for {set level 0} {![llength $reference] && $level < [llength $nets]} {incr level} {
        set net [lindex $nets $level]
        if {[dict exists $::port_clock_net_sinks $net] && [dict get $::port_clock_net_paths $net] eq [lrange $nets $level end]} {
            set reference [dict get $::port_clock_net_sinks $net]
        }
    }
    if {![llength $reference]} {
        set reference {extracted {ss 0.0 ff 0.0} estimated {ss 0.0 ff 0.0}}
    }
    set offsets {}
    foreach corner {ss ff} {
        set stretch [dict get $::port_clock_stretch $corner]
        set arrival [expr {[dict get $reference extracted $corner] + $stretch * ([dict get $times $corner] - [dict get $reference estimated $corner])}]
        set mean [expr {[dict get $::port_clock_extracted_means $corner] + $stretch * ([dict get $::port_clock_means $corner] - [dict get $::port_clock_reference_means $corner])}]
        dict set offsets $corner [expr {$arrival - $mean}]
    }
    return $offsets
}

proc group_offsets {pins} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        dict for {corner offset} [predicted_offset $pin] {
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
        }
    }
    return [list $early $late]
}

# Extracted and estimated arrivals at every sink of every clock net above
# the given registers, with each net's path to the clock port and the mean
# of its sinks.
proc port_clock_references {pins} {
    set block [ord::get_db_block]
    set ::port_clock_net_paths {}
    foreach pin $pins {
        set nets [clock_path_nets [sta::sta_to_db_pin [get_pins $pin]]]
        for {set level 0} {$level < [llength $nets]} {incr level} {
            dict set ::port_clock_net_paths [lindex $nets $level] [lrange $nets $level end]
        }
    }

    set ::port_clock_extracted_means [lindex [register_arrivals_ps core_clk] 1]
    set ::port_clock_sinks {}
    foreach name [dict keys $::port_clock_net_paths] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
            set sink [iterm_name $iterm]
            set times [clock_arrival_ps $sink core_clk]
            if {![dict size $times]} continue
            dict set ::port_clock_sinks $sink [dict create net $name extracted $times]
        }
    }

    estimate_parasitics -placement
    set ::port_clock_reference_means [lindex [register_arrivals_ps core_clk] 1]
    foreach sink [dict keys $::port_clock_sinks] {
        set times [clock_arrival_ps $sink core_clk]
        if {[dict size $times]} {
            dict set ::port_clock_sinks $sink estimated $times
        } else {
            dict unset ::port_clock_sinks $sink
        }
    }

    set ::port_clock_net_sinks {}
    foreach name [dict keys $::port_clock_net_paths] {
        set extracted {}
        set estimated {}
        dict for {sink record} $::port_clock_sinks {
            if {[dict get $record net] ne $name} continue
            foreach corner {ss ff} {
                dict lappend extracted $corner [dict get $record extracted $corner]
                dict lappend estimated $corner [dict get $record estimated $corner]
            }
        }
        if {![dict size $extracted]} continue
        dict set ::port_clock_net_sinks $name [dict create \
            extracted [dict map {corner values} $extracted { lindex [stats $values] 1 }] \
            estimated [dict map {corner values} $estimated { lindex [stats $values] 1 }]]
    }

    # Stretch of the tree from the estimate to the extraction
    set ::port_clock_stretch {}
    foreach corner {ss ff} {
        set ratio [expr {[dict get $::port_clock_extracted_means $corner] / [dict get $::port_clock_reference_means $corner]}]
        dict set ::port_clock_stretch $corner [expr {min(1.5, max(1.0, $ratio))}]
    }
    puts [format "eco: %d clock sinks on %d nets above the port registers, extraction stretch %.2f at SS and %.2f at FF" \
        [dict size $::port_clock_sinks] [dict size $::port_clock_net_sinks] \
        [dict get $::port_clock_stretch ss] [dict get $::port_clock_stretch ff]]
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
    port_clock_references [concat {*}[dict values $late_groups] {*}[dict values $early_groups]]
    set ::port_clock_means $::port_clock_reference_means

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
        # hang there.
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
            lappend higher [list $buffer $net $pins $source $parent_net $net_name $before_early $before_late $worst $master]
        }
        if {$buffer ne $leaf} { lappend added $buffer }
        incr index
    }
    # Copies of the upper buffers
    # The groups that go one level higher hang on a copy of that level's
    # buffer, fed from the same net, so that the upper net keeps its load.
    # Twenty-seven groups hung on one fifth-level net itself slowed it by
    # about 20 ps in one trial, its own subtree included.
    set by_source {}
    foreach group $higher { dict lappend by_source [[lindex $group 3] getName] $group }
    dict for {source_name groups} $by_source {
        set source [$block findNet $source_name]
        set upper [[$source getFirstOutput] getInst]
        set above [[$upper findITerm A] getNet]
        set all_pins [concat {*}[lmap group $groups { lindex $group 2 }]]
        set nets [list $source]
        foreach group $groups { lappend nets [lindex $group 4] [lindex $group 1] }
        if {[string match BUF* [[$upper getMaster] getName]] && $above ne "NULL"} {
            lassign [centroid [lmap group $groups { pin_xy [[lindex $group 0] findITerm A] }]] x y
            set copy_net [odb::dbNet_create $block ${prefix}_port_clock_net_$index]
            $copy_net setSigType CLOCK
            set copy [odb::dbInst_create $block [$upper getMaster] ${prefix}_port_clock_buf_$index]
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $above
            [$copy findITerm Y] connect $copy_net
            foreach group $groups {
                set input [[lindex $group 0] findITerm A]
                $input disconnect
                $input connect $copy_net
            }
            lappend nets $above $copy_net
            estimate_nets $nets
            set ::port_clock_means [lindex [register_arrivals_ps core_clk] 1]
            lassign [best_master $copy [list $above $copy_net] $all_pins {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] worst master early late
            puts [format "eco: %d groups under a copy of %s, %s, %.1f..%.1f ps" [llength $groups] [$upper getName] $master $early $late]
            lappend added $copy
            incr index
            set source $copy_net
        } else {
            estimate_nets $nets
        }
        # A group that ends farther from the mean than on its parent net
        # goes back there.
        foreach group $groups {
            lassign $group buffer net pins old_source parent_net net_name before_early before_late parent_worst parent_master
            lassign [best_master $buffer [list $source $net] $pins] worst master early late
            if {$worst > $parent_worst} {
                set input [$buffer findITerm A]
                $input disconnect
                $input connect $parent_net
                $buffer swapMaster [[ord::get_db] findMaster $parent_master]
                estimate_nets [list $source $parent_net $net]
                lassign [group_offsets $pins] early late
                set master $parent_master
                set source_name [$parent_net getName]
            } else {
                set source_name [$source getName]
            }
            puts [format "eco: %d port registers of %s from %.1f..%.1f to %.1f..%.1f ps, %s on %s" \
                [llength $pins] $net_name $before_early $before_late $early $late $master $source_name]
        }
        if {[info exists copy] && [llength [$copy_net getITerms]] == 1} {
            puts "eco: copy of [$upper getName] left with no loads, removed"
            set added [lsearch -all -inline -not -exact $added $copy]
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            estimate_nets [list $above]
        }
        unset -nocomplain copy
    }

    # Early groups
    set ::port_clock_means [lindex [register_arrivals_ps core_clk] 1]
    dict for {net_name pins} $early_groups {
        lassign [group_offsets $pins] before_early before_late
        if {max(abs($before_early), abs($before_late)) <= $limit} {
            puts [format "eco: %d port registers of %s now at %.1f..%.1f ps, left" [llength $pins] $net_name $before_early $before_late]
            continue
        }
        set points {}
        foreach pin $pins { lappend points [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] }
        lassign [centroid $points] x y
        set leaf_net [$block findNet $net_name]
        set net [odb::dbNet_create $block ${prefix}_port_clock_net_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_port_clock_buf_$index]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [best_master $buffer [list $leaf_net $net] $pins {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}] worst master early late
        puts [format "eco: %d port registers of %s from %.1f..%.1f to %.1f..%.1f ps, delay buffer %s" \
            [llength $pins] $net_name $before_early $before_late $early $late $master]
        lappend added $buffer
        incr index
    }
    return $added
}
