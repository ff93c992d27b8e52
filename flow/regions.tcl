proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Follows a net back to the flop or port that drives it, through buffers and
# inverters. Returns the instances on the way, the flop last.
proc driver_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        lappend chain $driver
        set master [$driver getMaster]
        if {[$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Combinational cells behind a net, up to the flops, ports and macros.
proc fanin_cone {net} {
    set cone {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} continue
                set inst [$pin getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $cone $inst]} continue
                dict set cone $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict keys $cone]
}

proc fence {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [um 0.054]
set row [um 0.270]
set halo [um 1.0]

# READ-DATA REGISTERS
# The registers behind each bank pair's read data are fenced into the channel
# between the two banks, beside the pins that drive them.
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_vertex_ring[./](?:.*[./])?u_bank_(\d+)[./]u_macro$} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
if {[llength $banks] != 16} { error "regions: 16 vertex banks expected, [llength $banks] found" }

set pair 0
foreach {west east} $banks {
    set registers {}
    foreach bank [list $west $east] {
        foreach pin [$bank getITerms] {
            if {![string match rdata_out* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
            foreach load [[$pin getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { lappend registers [$load getInst] }
            }
        }
    }
    if {[llength $registers] != 128} { error "regions: [llength $registers] read-data registers at bank pair $pair, not 128" }
    set box [list [expr {[[$west getBBox] xMax] + $halo}] [[$west getBBox] yMin] \
        [expr {[[$east getBBox] xMin] - $halo}] [[$west getBBox] yMax]]
    fence "read_data_$pair" $box $registers
    incr pair
}
set band_top [expr {[[[lindex $banks 0] getBBox] yMin] - $halo}]

# CROSSBAR COLUMNS
# Column k is the fan-in of the output registers of vrd_data bit k in all
# eight lanes. Its cells are fenced above its eight pins, from the core's south
# edge to the bank row. Cells that several columns share stay free.
set columns {}
set owner {}
for {set bit 0} {$bit < 64} {incr bit} {
    set xs {}
    set cells {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set port [$block findBTerm "vrd_data\[[expr {64 * $lane + $bit}]\]"]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        lappend xs [$pin_box xMin] [$pin_box xMax]
        set chain [driver_chain [$port getNet]]
        set flop [lindex $chain end]
        if {$flop eq "" || ![[$flop getMaster] isSequential]} { error "regions: vrd_data bit $bit lane $lane has no output register" }
        lappend cells {*}$chain {*}[fanin_cone [[$flop findITerm D] getNet]]
    }
    foreach inst [lsort -unique $cells] { dict lappend owner $inst $bit }
    dict set columns $bit [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set members {}
set select_buffers {}
dict for {inst bits} $owner {
    if {[llength $bits] == 1} {
        dict lappend members [lindex $bits 0] $inst
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend select_buffers $inst
    }
}

# SELECT LINES
# Synthesis buffered the select lines, each of which reaches all 64 columns,
# without a placement. Their trees drew the branches to the centre of the read
# group, so that every branch crossed the band there. The shared buffers are
# removed, and repair buffers the lines again along the band after placement.
# A name that matches nothing makes remove_buffers strip every buffer in the
# design, so the count is checked on both sides.
set names [lmap inst $select_buffers { $inst getName }]
set before [llength [$block getInsts]]
if {![llength $names]} { error "regions: no select line buffers found" }
remove_buffers {*}$names
if {$before - [llength [$block getInsts]] != [llength $names]} { error "regions: remove_buffers took other buffers too" }

# Neighbouring columns meet halfway between their outer pins, so the fences
# tile the read group without a gap or an overlap. Bits 0 to 31 lie west of
# the vreq and vrel pins and bits 32 to 63 east of them.
set pitch [expr {([lindex [dict get $columns 1] 0] - [lindex [dict get $columns 0] 0]) / 8}]
set total 0
for {set bit 0} {$bit < 64} {incr bit} {
    lassign [dict get $columns $bit] left right
    if {$bit in {0 32}} {
        set left [expr {$left - $pitch / 2}]
    } else {
        set left [expr {($left + [lindex [dict get $columns [expr {$bit - 1}]] 1]) / 2}]
    }
    if {$bit in {31 63}} {
        set right [expr {$right + $pitch / 2}]
    } else {
        set right [expr {($right + [lindex [dict get $columns [expr {$bit + 1}]] 0]) / 2}]
    }
    set box [list [expr {($left / $site) * $site}] [$core yMin] [expr {($right / $site) * $site}] $band_top]
    fence "column_$bit" $box [dict get $members $bit]
    incr total [llength [dict get $members $bit]]
}
puts [format "regions: 8 channels of 128 read-data registers, 64 columns of %d cells, %d shared cells left free, %d select buffers removed" \
    [expr {$total / 64}] [expr {[dict size $owner] - $total - [llength $select_buffers]}] [llength $select_buffers]]
