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

# Instances without repeats, in name order. A handle spells the instance's
# address, so a sort on the handles themselves differs from session to session.
proc unique_by_name {insts} {
    return [lmap item [lsort -unique -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $item 1 }]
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
# The register behind bit k of every bank's read data sits in crossbar column
# k, not in the bank pair's channel. The wire from the bank then lands in the
# cycle of the 218 ps access, which has about 600 ps to spare, and the select
# cycle keeps only the 16:1 select and a short wire to the output register.
# With the registers in the channels the select cycle also carried the wire
# across the band and missed by 137 ps at global route after the clock tree.
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_vertex_ring[./](?:.*[./])?u_bank_(\d+)[./]u_macro$} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
if {[llength $banks] != 16} { error "regions: 16 vertex banks expected, [llength $banks] found" }

set read_registers {}
foreach bank $banks {
    foreach pin [$bank getITerms] {
        if {![regexp {^rdata_out\[(\d+)\]$} [[$pin getMTerm] getName] -> bit] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { dict lappend read_registers $bit [$load getInst] }
        }
    }
}
for {set bit 0} {$bit < 64} {incr bit} {
    if {![dict exists $read_registers $bit] || [llength [dict get $read_registers $bit]] != 16} {
        error "regions: bit $bit has no read-data register in every bank"
    }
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
    foreach inst [unique_by_name $cells] { dict lappend owner $inst $bit }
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
    fence "column_$bit" $box [concat [dict get $members $bit] [dict get $read_registers $bit]]
    incr total [llength [dict get $members $bit]]
}
puts [format "regions: 64 columns of 16 read-data registers and %d cells, %d shared cells left free, %d select buffers removed" \
    [expr {$total / 64}] [expr {[dict size $owner] - $total - [llength $select_buffers]}] [llength $select_buffers]]

# INDEX RING WRITE STAGE
# The index ring's banks sit in the north-west, and its write stage was placed
# toward the index pins on the south edge, so the write enable crossed the die
# through a chain of buffers. The write stage's registers and the logic from
# them to the banks' write pins are fenced just south of the four banks.
set index_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_index_ring[./](?:.*[./])?u_bank_\d+[./]u_macro$} [$inst getName]]} {
        lappend index_banks $inst
    }
}
if {[llength $index_banks] != 4} { error "regions: 4 index banks expected, [llength $index_banks] found" }

set write_cells {}
foreach bank $index_banks {
    foreach pin [$bank getITerms] {
        if {![regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set cone [fanin_cone [$pin getNet]]
        lappend write_cells {*}$cone
        foreach inst [concat $cone [list $bank]] {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {$inst eq $bank && ![regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} [[$input getMTerm] getName]]} continue
                foreach driver [[$input getNet] getITerms] {
                    set source [$driver getInst]
                    if {[$driver isOutputSignal] && [[$source getMaster] isSequential] && [string match "u_index_ring*" [$source getName]]} {
                        lappend write_cells $source
                    }
                }
            }
        }
    }
}
set write_cells [unique_by_name $write_cells]
set west [tcl::mathfunc::min {*}[lmap bank $index_banks { [$bank getBBox] xMin }]]
set east [tcl::mathfunc::max {*}[lmap bank $index_banks { [$bank getBBox] xMax }]]
set south [tcl::mathfunc::min {*}[lmap bank $index_banks { [$bank getBBox] yMin }]]
set box [list $west [expr {$south - [um 14.0]}] $east [expr {$south - $halo}]]
fence "index_write" $box $write_cells
puts [format "regions: %d index ring write-stage cells fenced below the index banks" [llength $write_cells]]

# PARAMETER LANES
# Global placement pushed whole multipliers through the bank row's channels
# into the crossbar band, and each lane's gated clock tree then crossed the
# banks twice. Every lane register and the logic that only its own lane reads
# are fenced in one strip above the bank row, east of the index ring. The
# strip's depth is set from the cells' area at the placement density.
set lane_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> lane] && [[$inst getMaster] isSequential]} {
        dict lappend lane_registers $lane $inst
    }
}
if {[dict size $lane_registers] < 6} { error "regions: [dict size $lane_registers] parameter lanes found" }

set lane_owner {}
dict for {lane registers} $lane_registers {
    set cone {}
    foreach register $registers {
        foreach input [$register getITerms] {
            if {![$input isInputSignal] || [$input isClocked] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] in {SE SI}} continue
            lappend cone {*}[fanin_cone [$input getNet]]
        }
    }
    foreach inst [unique_by_name $cone] { dict lappend lane_owner $inst $lane }
}
set lane_cells [concat {*}[dict values $lane_registers]]
dict for {inst lanes} $lane_owner {
    if {[llength $lanes] == 1} { lappend lane_cells $inst }
}
set lane_cells [unique_by_name $lane_cells]

set lane_area 0
foreach inst $lane_cells {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight]}]
}
set bank_top [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
set lane_west [expr {[tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $bank_top ? [[$inst getBBox] xMax] : 0}
}]] + $halo}]
set lane_west [expr {($lane_west / $site + 1) * $site}]
set lane_depth [expr {$lane_area / 0.60 / ([$core xMax] - $lane_west)}]
set lane_south [expr {$bank_top + $halo}]
set lane_north [expr {$lane_south + int(ceil($lane_depth / $row)) * $row}]
fence "lanes" [list $lane_west $lane_south [$core xMax] $lane_north] $lane_cells
puts [format "regions: %d parameter lane cells, %.0f um2, fenced in x %.1f to %.1f um, y %.1f to %.1f um" \
    [llength $lane_cells] [expr {$lane_area / [um 1.0] / [um 1.0]}] [expr {double($lane_west) / [um 1.0]}] \
    [expr {double([$core xMax]) / [um 1.0]}] [expr {double($lane_south) / [um 1.0]}] [expr {double($lane_north) / [um 1.0]}]]
