set database $::env(SPARE_DB)
set prefix $::env(SPARE_REPORT)
set text [open $prefix.txt w]
set table [open $prefix.tsv w]
set failures 0
set summary ""

proc report {line} {
    puts $line
    puts $::text $line
}

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        report "FAIL $name"
        foreach problem [lrange $problems 0 9] { report "     $problem" }
        if {[llength $problems] > 10} { report "     ... [expr {[llength $problems] - 10}] more" }
    } else {
        report "PASS $name"
    }
}

proc finish {} {
    global failures
    if {$failures} {
        report "spare_map: $failures checks failed"
    } else {
        report "spare_map: all checks passed, $::summary"
    }
    close $::text
    close $::table
    if {$failures} { exit 1 }
}

report "spare_map: $database"
if {![file exists $database]} {
    verdict "inputs" [list "$database does not exist"]
    finish
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc cells_of {cluster type} {
    global members
    if {![dict exists $members $cluster $type]} { return {} }
    set copies [dict get $members $cluster $type]
    return [lmap copy [lsort -integer [dict keys $copies]] { dict get $copies $copy }]
}

# SPARE CELLS
set kinds {SDFH SDFHx1 2 NAND2 NAND2x1 4 NOR2 NOR2x1 4 AOI22 AOI22x1 2 OAI22 OAI22x1 2 INV INVx2 2 XOR2 XOR2x1 1 BUF BUFx4 1 TIELO TIELOx1 4}
set types [lmap {type cell count} $kinds { set type }]
set spare_types [lrange $types 0 end-1]

set problems {}
set members {}
set spare_cells {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spare_cells $inst
        if {![regexp {^(spare_\d+_\d+)_([A-Z0-9]+)_(\d+)$} $name -> cluster type copy] || $type ni $types} {
            lappend problems "$name does not follow spare_<X>_<Y>_<CELL>_<N>"
            continue
        }
        set cell [lindex $kinds [expr {[lsearch -exact $kinds $type] + 1}]]_ASAP7_75t_L
        if {[$master getName] ne $cell} { lappend problems "$name is [$master getName], not $cell" }
        dict set members $cluster $type $copy $inst
        continue
    }
    if {[$master isFiller] || ![$master isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cells $inst [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
verdict "spare cell names and masters" $problems

# CLUSTERS
set clusters [lsort -dictionary [dict keys $members]]

set problems {}
if {![llength $clusters]} { lappend problems "no spare clusters" }
set centres {}
set centre_of {}
report ""
report "CLUSTERS"
report [format "%-12s %9s %9s   %-31s %s" cluster "centre x" "centre y" box cells]
foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set box {}
    foreach type $types {
        foreach inst [cells_of $cluster $type] {
            set shape [$inst getBBox]
            set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
            incr count
            if {$box eq ""} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                    [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
            }
        }
    }
    set x [format %.2f [expr {[microns $sum_x] / $count}]]
    set y [format %.2f [expr {[microns $sum_y] / $count}]]
    dict set centre_of $cluster [list $x $y]
    lappend centres $x $y $cluster
    set corners [format "(%.2f %.2f) (%.2f %.2f)" {*}[lmap value $box { microns $value }]]
    report [format "%-12s %9.2f %9.2f   %-31s %d" $cluster $x $y $corners $count]
    foreach {type cell expected} $kinds {
        set names [lmap inst [cells_of $cluster $type] { $inst getName }]
        report [format "     %-6s %s" $type [join $names " "]]
        if {[llength $names] != $expected} { lappend problems "$cluster holds [llength $names] $type, not $expected" }
    }
}
verdict "[llength $clusters] clusters of 22 spare cells" $problems

# TIES
# The pin count leaves out the tie's own L pin, so 45 spare inputs over four
# ties put 12 pins on three of them.
set problems {}
set tie_cluster {}
report ""
report "TIES"
report [format "%-18s %-20s %-12s %s" tie cell cluster pins]
foreach cluster $clusters {
    foreach inst [cells_of $cluster TIELO] {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} {
            report [format "%-18s %-20s %-12s %d" - [$inst getName] $cluster 0]
            continue
        }
        dict set tie_cluster [$net getName] $cluster
        set pins 0
        foreach pin [$net getITerms] {
            set load [$pin getInst]
            if {$load eq $inst} continue
            incr pins
            set pin_name [$load getName]/[[$pin getMTerm] getName]
            if {![string match ${cluster}_* [$load getName]]} { lappend problems "[$net getName] drives $pin_name outside $cluster" }
            if {[$pin isOutputSignal]} { lappend problems "[$net getName] is also driven by $pin_name" }
        }
        foreach port [$net getBTerms] {
            incr pins
            lappend problems "[$net getName] drives port [$port getName] outside $cluster"
        }
        if {$pins > 12} { lappend problems "[$net getName] has $pins pins, more than 12" }
        report [format "%-18s %-20s %-12s %d" [$net getName] [$inst getName] $cluster $pins]
    }
}
verdict "ties of at most 12 pins, each within its own cluster" $problems

# COVERAGE
proc farthest_cell {cells centres} {
    set worst {-1.0 "" 0.0 0.0 ""}
    foreach {inst x y} $cells {
        set nearest Inf
        foreach {centre_x centre_y cluster} $centres {
            set distance [expr {($x - $centre_x) * ($x - $centre_x) + ($y - $centre_y) * ($y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set closest $cluster
            }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $inst $x $y $closest] }
    }
    return $worst
}

report ""
set problems {}
if {![llength $cells]} {
    lappend problems "no placed standard cells"
} elseif {![llength $centres]} {
    lappend problems "no cluster centres to measure from"
} else {
    lassign [farthest_cell $cells $centres] squared inst x y cluster
    set distance [expr {sqrt($squared)}]
    report [format "INFO %d standard cells, farthest from a cluster centre: %s at (%.2f %.2f), %.2f um from %s" \
        [expr {[llength $cells] / 3}] [$inst getName] $x $y $distance $cluster]
    if {$distance > 20.0} { lappend problems [format "%s is %.2f um from the nearest centre (%s)" [$inst getName] $distance $cluster] }
}
verdict "every standard cell within 20.0 um of a cluster centre" $problems

# PLACEMENT
set problems {}
set lowest ""
foreach inst $spare_cells {
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
        continue
    }
    set bottom [microns [[$inst getBBox] yMin]]
    if {$lowest eq "" || $bottom < [lindex $lowest 0]} { set lowest [list $bottom [$inst getName]] }
    if {$bottom < 10.0} { lappend problems [format "%s at y %.2f um" [$inst getName] $bottom] }
}
if {$lowest ne ""} { report [format "INFO lowest spare cell %s at y %.2f um" [lindex $lowest 1] [lindex $lowest 0]] }
verdict "spare cells placed at y 10 um or above" $problems

# FREE SPARES
# A spare is free while its inputs sit on its own cluster's ties and its
# output is open, and in use once any input has left those ties. A floating
# spare input is an error, free or not.
set problems {}
set wiring {}
set state {}
set output_of {}
foreach cluster $clusters {
    foreach type $spare_types {
        foreach inst [cells_of $cluster $type] {
            set name [$inst getName]
            set inputs 0
            set tied {}
            set moved {}
            set output NULL
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                set pin_name [[$pin getMTerm] getName]
                if {[$pin isOutputSignal]} {
                    set output $net
                    continue
                }
                if {![$pin isInputSignal]} continue
                incr inputs
                if {$net eq "NULL"} {
                    lappend problems "$name/$pin_name floats"
                } elseif {[dict exists $tie_cluster [$net getName]] && [dict get $tie_cluster [$net getName]] eq $cluster} {
                    lappend tied $pin_name
                } else {
                    lappend moved $pin_name [$net getName]
                }
            }
            if {[llength $moved] && [llength $tied]} {
                foreach {pin_name net_name} $moved {
                    lappend wiring "$name/$pin_name is on $net_name, not on a TIELO of $cluster like its [join $tied {, }]"
                }
            }
            if {$output ne "NULL" && [llength $tied]} {
                lappend wiring "$name drives [$output getName] with [join $tied {, }] still tied low"
            }
            if {[llength $moved] && ($output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2)} {
                lappend wiring "$name is in use but its output drives nothing"
            }
            dict set state $inst [expr {[llength $tied] == $inputs && $output eq "NULL" ? "free" : "used"}]
            dict set output_of $inst $output
        }
    }
}

report ""
report "FREE SPARES"
report [format "%-6s %6s %6s %6s" type free used total]
set free_total 0
set spare_total 0
foreach type $spare_types {
    set free 0
    set total 0
    foreach cluster $clusters {
        foreach inst [cells_of $cluster $type] {
            incr total
            if {[dict get $state $inst] eq "free"} { incr free }
        }
    }
    report [format "%-6s %6d %6d %6d" $type $free [expr {$total - $free}] $total]
    incr free_total $free
    incr spare_total $total
}
report [format "%-6s %6d %6d %6d" all $free_total [expr {$spare_total - $free_total}] $spare_total]

report ""
report [format "%-12s %s  used" cluster [join [lmap type $spare_types { format %5s $type }] " "]]
foreach cluster $clusters {
    set counts {}
    set used {}
    foreach type $spare_types {
        set free 0
        foreach inst [cells_of $cluster $type] {
            if {[dict get $state $inst] eq "free"} { incr free } else { lappend used [$inst getName] }
        }
        lappend counts [format %5d $free]
    }
    report [format "%-12s %s  %s" $cluster [join $counts " "] [expr {[llength $used] ? [join $used " "] : "-"}]]
}
verdict "no spare input floats" $problems

# USED SPARES
# Each used spare with the net on its output, and a used flop also with its
# clock net and the flop whose SI its QN reaches through buffers.
proc scan_next {net} {
    set nets [list $net]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set following {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} { return [$inst getName] }
                if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend following $output }
                }
            }
        }
        set nets $following
    }
    return -
}

report ""
report "USED SPARES"
report [format "%-12s %-20s %-6s %-28s %-32s %s" cluster spare type output clock "scan next"]
set used_total 0
set used_clusters 0
foreach cluster $clusters {
    set count 0
    foreach type $spare_types {
        foreach inst [cells_of $cluster $type] {
            if {[dict get $state $inst] eq "free"} continue
            set output [dict get $output_of $inst]
            set clock -
            set next -
            if {$type eq "SDFH"} {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$clock_net ne "NULL"} { set clock [$clock_net getName] }
                if {$output ne "NULL"} { set next [scan_next $output] }
            }
            report [format "%-12s %-20s %-6s %-28s %-32s %s" $cluster [$inst getName] $type \
                [expr {$output eq "NULL" ? "-" : [$output getName]}] $clock $next]
            incr count
        }
    }
    if {$count} { incr used_clusters }
    incr used_total $count
}
report "$used_total used spares in $used_clusters of [llength $clusters] clusters"
verdict "spares either tied and open or off their ties and driving a net" $wiring

# Every spare cell with its position, for lookups by type and place.
puts $table [join {cluster centre_x centre_y type instance x y state} \t]
foreach cluster $clusters {
    lassign [dict get $centre_of $cluster] centre_x centre_y
    foreach type $types {
        foreach inst [cells_of $cluster $type] {
            set shape [$inst getBBox]
            set x [format %.2f [microns [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]]
            set y [format %.2f [microns [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]]
            set status [expr {$type eq "TIELO" ? "tie" : [dict get $state $inst]}]
            puts $table [join [list $cluster $centre_x $centre_y $type [$inst getName] $x $y $status] \t]
        }
    }
}

report ""
set summary "[llength $clusters] clusters, $free_total of $spare_total spares free"
finish
