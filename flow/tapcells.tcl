source [file join [file dirname [info script]] libraries.tcl]
read_db $build_dir/pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_name TAPCELL_ASAP7_75t_L
set tap_master [[ord::get_db] findMaster $tap_name]

# ROWS AND TAPS
# Rows stop 1 um short of every macro, which is the macro keep-out.
set halo 1.0
tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
    -halo_width_x $halo -halo_width_y $halo

# SHORT ROWS
# A row cut short beside a macro can lose its taps, so every row is checked
# and given a tap at each end that has none within the kit's reach.
set reach [expr {int(25.0 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_name} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]] {
        set near 0
        foreach tap $xs { if {abs($tap - $x) <= $reach} { set near 1; break } }
        if {$near} continue
        set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict lappend taps $y $x
        lappend xs $x
        incr added
    }
}
puts "tapcells: $added taps added in short rows"
write_db $build_dir/taps.odb
