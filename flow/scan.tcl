proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set flop [odb::dbInst_create $block $scan_master "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $flop rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFHx1"
    return $swapped
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_is_first_stage {inst} {
    return [string match *sync_stage1* [$inst getName]]
}

# The flop whose D pin the given flop's QN reaches, directly or through
# inverters and buffers.
proc scan_next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach pin [$net getITerms] {
                set load [$pin getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} { return $load }
                if {[regexp {^(BUF|INV)} $master] && [$pin isInputSignal]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Orders flops in bands of rows, snaking east and west, so that each link is short.
proc scan_snake {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# Each synchronizer first stage is followed by its own second stage, so that
# its output reaches only that flop, and never ends a chain.
proc scan_keep_pairs {chain} {
    set partner {}
    foreach inst $chain {
        if {[scan_is_first_stage $inst]} {
            set next [scan_next_stage $inst]
            if {$next ne "" && [lsearch -exact $chain $next] >= 0} { dict set partner $inst $next }
        }
    }
    set taken [dict values $partner]
    set ordered {}
    foreach inst $chain {
        if {$inst in $taken} continue
        lappend ordered $inst
        if {[dict exists $partner $inst]} { lappend ordered [dict get $partner $inst] }
    }
    if {[scan_is_first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    return $ordered
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

    # DOMAINS
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [scan_clock_root [$inst findITerm CLK]] {
            core_clk { lappend core $inst }
            fabric_clk { lappend fabric $inst }
            default { error "scan: [$inst getName] has no clock from core_clk or fabric_clk" }
        }
    }

    # CHAINS BY LOCATION
    # Chains 0 to 6 take horizontal bands of the core flops, south to north.
    set by_height {}
    foreach inst $core { lappend by_height [list [lindex [$inst getLocation] 1] $inst] }
    set by_height [lmap item [lsort -integer -index 0 $by_height] { lindex $item 1 }]
    set count [llength $by_height]
    set band [expr {int(2.16 * $dbu)}]
    set chains {}
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {$chain * $count / 7}]
        set last [expr {($chain + 1) * $count / 7 - 1}]
        lappend chains [scan_keep_pairs [scan_snake [lrange $by_height $first $last] $band]]
    }
    lappend chains [scan_keep_pairs [scan_snake $fabric $band]]

    # STITCH
    set enable [scan_port_net $block scan_en]
    set report {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set flops [lindex $chains $chain]
        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $flops {
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The port may share a tie net with other constant outputs.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} { $port disconnect }
        set out [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $out
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $enable
        [$gate findITerm B] connect $previous
        [$gate findITerm Y] connect $out
        set box [lindex [$port getBPins] 0]
        if {$box ne ""} {
            set pin_box [$box getBBox]
            $gate setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] \
                [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 270)}]
            $gate setPlacementStatus PLACED
        }
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach pin [$old getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $old
        }
        lappend report [format "chain %d %s %d flops, tail %s" $chain \
            [expr {$chain < 7 ? "core_clk" : "fabric_clk"}] [llength $flops] [[lindex $flops end] getName]]
    }
    puts [join $report \n]
    return $report
}
