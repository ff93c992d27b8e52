source flow/pin_order.tcl
source flow/scan.tcl

set build_dir $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
source scripts/verdict.tcl

proc microns {value} {
    return [expr {double($value) / 1000}]
}

proc instance_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    return [list $cells $macros]
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/floorplan.odb
set block [[$floorplan getChip] getBlock]
lassign [instance_area $block] cells macros
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cells + $macros) / ([microns [$core dx]] * [microns [$core dy]])}]
set problems {}
if {abs($utilization - 50.0) > 1.0} { lappend problems [format "utilization %.1f%%, not 50%%" $utilization] }
verdict [format "utilization at floorplan %.1f%%" $utilization] $problems
odb::dbDatabase_destroy $floorplan

# PLACED DESIGN
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set problems {}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.02} { lappend problems [format "core aspect %.3f, not 2:1 with the long side south" $aspect] }
verdict [format "outline %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]] $problems

# MACROS
set problems {}
set macro_list {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_list $inst
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] is [$inst getOrient]" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend problems "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] lies outside the core"
    }
}
if {[llength $macro_list] != 22} { lappend problems "[llength $macro_list] macros, not 22" }
verdict "macros in R0 or MY inside the core" $problems

# Pins of a register file face its neighbour across a channel.
set problems {}
set banks {}
foreach inst $macro_list {
    if {[regexp {^u_vertex_ring[./](?:.*[./])?u_bank_(\d+)[./]u_macro$} [$inst getName] -> index]} { lappend banks [list $index $inst] }
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
foreach {west east} $banks {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "[$west getName] and [$east getName] are no MY, R0 pair"
        continue
    }
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 6.0 || $channel > 8.0} { lappend problems [format "channel of %.2f um east of %s" $channel [$west getName]] }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { lappend problems "[$west getName] and [$east getName] are not in one row" }
}
verdict "vertex banks in mirrored pairs facing a channel" $problems

# KEEP-OUTS
set problems {}
set keep_out [expr {round(1.0 * [$block getDbUnitsPerMicron]) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macro_list {
        set fence [$macro getBBox]
        if {[$box xMax] > [$fence xMin] - $keep_out && [$box xMin] < [$fence xMax] + $keep_out &&
            [$box yMax] > [$fence yMin] - $keep_out && [$box yMin] < [$fence yMax] + $keep_out} {
            lappend problems "[$inst getName] within 1 um of [$macro getName]"
        }
    }
}
verdict "no cell inside a 1 um macro keep-out" $problems

# PINS
set problems {}
set sides {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend problems "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set side south
        set position [$box xMin]
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set position [$box yMin]
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set position [$box xMin]
    } else {
        set side east
        set position [$box yMin]
    }
    dict lappend sides $side [list $position $name]
    if {$side in {south west} && $layer ni $pin_layers($side)} { lappend problems "$name on $layer, not $pin_layers($side)" }
}
foreach side {north east} {
    foreach item [dict get $sides $side] { lappend problems "[lindex $item 1] on the $side edge" }
}
foreach side {south west} {
    set order [lmap item [lsort -integer -index 0 [dict get $sides $side]] { lindex $item 1 }]
    if {$order ne $pin_order($side)} {
        set index 0
        while {[lindex $order $index] eq [lindex $pin_order($side) $index]} { incr index }
        lappend problems "$side edge leaves the pin order at place $index: [lindex $order $index], not [lindex $pin_order($side) $index]"
    }
}
verdict "pin sides, layers and order" $problems

# SPARE CELLS IN USE
# A spare is in use once any of its inputs has left the ties of its own
# cluster. Used spares take every test of an ordinary cell, so the chain test
# passes over free spare flops only.
proc spare_name {name} {
    if {[regexp {^(spare_\d+_\d+)_(SDFH|NAND2|NOR2|AOI22|OAI22|INV|XOR2|BUF|TIELO)_\d+$} $name -> cluster type]} {
        return [list $cluster $type]
    }
    return {}
}

set tie_cluster {}
foreach inst [$block getInsts] {
    lassign [spare_name [$inst getName]] cluster type
    if {$type ne "TIELO" || [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} { dict set tie_cluster $net $cluster }
}

set spares {}
set spare_pins {}
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    lassign [spare_name $name] cluster type
    if {$cluster eq "" || $type eq "TIELO"} continue
    set tied {}
    set moved {}
    set open {}
    set output ""
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal]} {
            set output $pin
        } elseif {![$pin isInputSignal]} {
            continue
        } elseif {$net eq "NULL"} {
            lappend open $pin
        } elseif {[dict exists $tie_cluster $net] && [dict get $tie_cluster $net] eq $cluster} {
            lappend tied $pin
        } else {
            lappend moved $pin
        }
    }
    dict set spare_pins $inst [list $tied $moved $open $output]
    if {[llength $moved]} { dict set used $inst 1 }
}

# SCAN CHAINS
# Repair may have buffered any link, so each link is followed through
# buffers and inverters.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc next_scan_flop {net} {
    set nets [list $net]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set following {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} { return $inst }
                if {[$pin isInputSignal] && [is_buffer $inst]} { lappend following [[$inst findITerm Y] getNet] }
            }
        }
        set nets $following
    }
    return ""
}

# The net that a chain of buffers starts from.
proc root_net {net} {
    for {set level 0} {$level < 256} {incr level} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq "" || ![is_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc net_driver {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
    return ""
}

set problems {}
set enable [[$block findBTerm scan_en] getNet]
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set tail ""
    while {$net ne "NULL"} {
        set next [next_scan_flop $net]
        if {$next eq ""} break
        if {[dict exists $chained $next]} { lappend problems "chain $chain loops at [$next getName]"; break }
        dict set chained $next $chain
        set root [scan_clock_root [$next findITerm CLK]]
        if {$root ne $clock} { lappend problems "chain $chain ($clock) takes [$next getName] on $root" }
        set tail $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} { lappend problems "chain $chain is empty"; continue }
    if {[string match *sync_stage1* [$tail getName]]} { lappend problems "chain $chain ends on [$tail getName]" }
    set gate [net_driver [root_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]]
    set inputs {}
    if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
        foreach pin {A B} { lappend inputs [root_net [[$gate findITerm $pin] getNet]] }
    }
    if {[lsort $inputs] ne [lsort [list $enable [[$tail findITerm QN] getNet]]]} {
        lappend problems "scan_out\[$chain\] is not AND(scan_en, chain tail)"
    }
    puts [format "     chain %d: %d flops on %s" $chain $length $clock]
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $used $inst]} continue
    if {![dict exists $chained $inst]} { lappend problems "[$inst getName] is on no chain" }
    if {[root_net [[$inst findITerm SE] getNet]] ne $enable} { lappend problems "[$inst getName] SE is not on scan_en" }
}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend problems "[$inst getName] is no scan flop" }
}
verdict "eight scan chains within their clock domains" $problems

# SPARE CELLS
# A free spare has every input on a tie of its own cluster and its output
# open. A used spare has left the ties with every input and drives a net.
proc pin_names {pins} {
    return [join [lmap pin $pins { [$pin getMTerm] getName }] ", "]
}

set problems {}
set ties {}
set free 0
foreach inst $spares {
    set name [$inst getName]
    lassign [spare_name $name] cluster type
    if {$cluster eq ""} { lappend problems "$name is not named spare_<X>_<Y>_<CELL>_<N>"; continue }
    if {$type eq "TIELO"} {
        set master [[$inst getMaster] getName]
        if {$master ne "TIELOx1_ASAP7_75t_L"} { lappend problems "$name is $master, not TIELOx1_ASAP7_75t_L" }
        continue
    }
    lassign [dict get $spare_pins $inst] tied moved open output
    foreach pin $tied { dict set ties [$pin getNet] $cluster }
    if {![llength $moved]} {
        incr free
        foreach pin $open { lappend problems "$name/[[$pin getMTerm] getName] is open" }
    } else {
        foreach pin $open { lappend problems "$name/[[$pin getMTerm] getName] floats in a used spare" }
        if {[llength $tied]} {
            foreach pin $moved {
                lappend problems "$name/[[$pin getMTerm] getName] is on [[$pin getNet] getName], not on a TIELO of $cluster like its [pin_names $tied]"
            }
        }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && [llength $tied]} {
        lappend problems "$name/[[$output getMTerm] getName] drives [$net getName] with [pin_names $tied] still tied low"
    }
    if {[llength $moved] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        lappend problems "$name is in use but its output drives nothing"
    }
}

dict for {net cluster} $tie_cluster {
    set drivers 0
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { incr drivers; continue }
        incr loads
        if {[lindex [spare_name [[$term getInst] getName]] 0] ne $cluster} {
            lappend problems "[$net getName] also drives [[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    foreach port [$net getBTerms] { lappend problems "[$net getName] also reaches port [$port getName]" }
    if {$drivers != 1} { lappend problems "[$net getName] has $drivers drivers" }
    if {$loads > 12} { lappend problems "[$net getName] has $loads loads, more than 12" }
}
puts "     spares: $free free, [dict size $used] used"
verdict "[llength $spares] spare cells tied low within their clusters by [dict size $ties] ties, or in use" $problems

set problems {}
foreach inst $spares {
    if {![$inst isPlaced]} { lappend problems "[$inst getName] is not placed"; continue }
    set bottom [microns [[$inst getBBox] yMin]]
    if {$bottom < 10.0} { lappend problems [format "%s at y %.3f um" [$inst getName] $bottom] }
}
verdict "spare cells at y 10 um or above" $problems

# ROUTING LAYERS
set problems {}
set tech [[ord::get_db] getTech]
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$lowest eq "NULL" || $highest eq "NULL"} {
    lappend problems "no signal routing layers are set"
} elseif {[$lowest getName] ne "M2" || [$highest getName] ne "M7"} {
    lappend problems "signals route on [$lowest getName] to [$highest getName], not M2 to M7"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {!$supply && [[$layer getName] in {M8 M9}]} { lappend problems "[$net getName] has a wire on [$layer getName]" }
        }
    }
    if {$supply} {
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        if {![llength $layers] || [lsort -unique $layers] ne "M9"} { lappend problems "[$net getName] pins on [lsort -unique $layers], not M9" }
    }
}
verdict "signals on M2 to M7, M8 and M9 for supplies" $problems

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
