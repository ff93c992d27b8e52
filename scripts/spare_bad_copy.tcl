read_db $::env(BAD_IN)
set block [ord::get_db_block]

# FIRST SPARE FLOP
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_*_SDFH_* [$inst getName]]} { lappend names [$inst getName] }
}
if {![llength $names]} {
    puts "spare_bad_copy: no spare_*_SDFH_* flop in $::env(BAD_IN)"
    exit 1
}
set spare [$block findInst [lindex [lsort -dictionary $names] 0]]

# NEAREST FUNCTIONAL FLOP
lassign [$spare getLocation] x y
set nearest {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst $net] }
}
if {![llength $nearest]} {
    puts "spare_bad_copy: no functional flop with a D net"
    exit 1
}
lassign $nearest distance flop net

# SCAN ENABLE ONTO THE D NET
# The spares and their tie nets are dont_touch in the database, which
# forbids the edit: the copy clears it on this spare and the two nets only.
set pin [$spare findITerm SE]
set tie [$pin getNet]
$spare setDoNotTouch 0
foreach edited [list $tie $net] {
    if {$edited ne "NULL" && [$edited isDoNotTouch]} { $edited setDoNotTouch 0 }
}
set tie_name [expr {$tie eq "NULL" ? "no net" : [$tie getName]}]
if {$tie ne "NULL"} { $pin disconnect }
$pin connect $net
puts "spare_bad_copy: [$spare getName]/SE moved from $tie_name to [$net getName], the D net of [$flop getName]"
write_db $::env(BAD_OUT)
