source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $build_dir/place.odb

# MIRRORING
# As at the start of the clock-tree stage. Without it, one GCell of the
# crossbar band overflowed here.
optimize_mirroring

read_constraints constraints/laholm_tess_func.sdc
source $platform_dir/setRC.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
set congestion $build_dir/reports/congestion.rpt
file delete $congestion
# The clock and scan enable are not yet buffered here, so nets of over 1000
# pins are left out rather than routed as one tree each.
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations 10 \
    -congestion_report_file $congestion

# CROSSBAR BAND
# Overflowing global-route cells between the port band (10 um) and the
# south edge of the bank row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bank_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_vertex_ring*" [$inst getName]]} {
        lappend bank_row [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
}
set band [list [expr {$south + 10.0}] [tcl::mathfunc::min {*}$bank_row]]
set inside 0
set total 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach line [split [read $handle] \n] {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
        incr total
        if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} { incr inside }
    }
    close $handle
}
set report [open $build_dir/reports/groute.txt w]
puts $report "overflow_cells $total"
puts $report "overflow_cells_crossbar_band $inside"
close $report
puts "groute: $total overflowing cells, $inside in the crossbar band"

write_db $build_dir/groute.odb

# The crossbar band must route without overflow, because its depth was
# derived from its wiring.
if {$inside > 0} { error "groute: $inside overflowing cells in the crossbar band" }
