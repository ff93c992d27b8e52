source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $build_dir/taps.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and an M8/M9 mesh whose M9 straps
# are the block's supply pins. M8 carries no signals, so its straps stand at
# the M6 pitch: the banks' current then runs at most 2.7 um up M7 to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the V6 and V8 spacing
# rules of the deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The register files bring VDD and VSS out as M4 bars across their width.
# M5 straps over each macro join them and reach the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# CHANNEL STRAPS
# The halo keeps the core M5 straps 1 um clear of each bank, which leaves
# some 7 um channels with a strap pair on one side only, and the registers
# on the far side then draw through 5 um of M1 and M2 rail. Each bank
# therefore gets a VSS and VDD pair on M5 just inside the rows beside its pin
# edge, and pdngen joins these to the rails and to M6 like its own straps.
# They start half a row above the bank's lower edge, because the rail on
# that edge would take only part of a via.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set width [expr {round(0.12 * $dbu)}]
set step [expr {round(0.192 * $dbu)}]
set clearance [expr {round(1.1 * $dbu)}]
set start [expr {round(0.135 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $clearance}]
        set direction 1
    } else {
        set x [expr {[$box xMin] - $clearance - $width}]
        set direction -1
    }
    foreach net {VSS VDD} {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $wire $m5 $x [expr {[$box yMin] + $start}] [expr {$x + $width}] [$box yMax] STRIPE
        set x [expr {$x + $direction * $step}]
    }
}

pdngen
check_supply_pins
write_db $build_dir/pdn.odb
