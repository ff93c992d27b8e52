proc worst_slack {corner min_max} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc slew_misses {} {
    sta::max_slew_violation_count
}

proc inst_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [inst_state $inst]
    }
    return $states
}

proc signal_net {net} {
    expr {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && ![$net isSpecial]}
}

proc pin_names {net} {
    set names {}
    foreach pin [$net getITerms] {
        lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
        lappend names [$port getName]
    }
    lsort $names
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net]} { dict set pins [$net getName] [pin_names $net] }
    }
    return $pins
}

# Names of cells that were added, removed, resized, swapped or moved.
proc changed_cells {states} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name] || [dict get $states $name] ne [inst_state $inst]} {
            lappend changed $name
        }
    }
    foreach name [dict keys $states] {
        if {[$block findInst $name] eq "NULL"} { lappend changed $name }
    }
    return $changed
}

# Signal nets that are new, have other pins, or touch a changed cell.
proc changed_nets {pins cells} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [pin_names $net]} {
            dict set nets $name $net
        }
    }
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [signal_net $net]} { dict set nets [$net getName] $net }
        }
    }
    dict values $nets
}

# Signal nets with two pins or more and no wire.
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend nets $net }
    }
    return $nets
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. The stopped route has already written wires
# with their first iteration's violations, and a route after it, in the
# same session or from the database written then, kept 3,344 of them
# through 64 iterations. So the pin's net is added to a list and the
# session exits with status 3, on which the Makefile starts the route again
# in a new session from the database as the round left it, with the wires
# of the listed nets destroyed first.
proc eco_detailed_route {drc_report no_access} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return [detailed_route_num_drvs]
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not} $log] {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} continue
        set pin [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend nets [[$pin getNet] getName]
    }
    if {![llength $nets]} {
        error "eco: detailed route failed: $message"
    }
    set handle [open $no_access a]
    puts $handle [join [lsort -unique $nets] \n]
    close $handle
    puts "eco: detailed route stopped on [llength [lsort -unique $nets]] nets without pin access, routing again in a new session"
    exit 3
}
