read_db $::env(BAD_IN)
set block [ord::get_db_block]

# TIES BY CLUSTER
set ties {}
set tie_cluster {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_TIELO_\d+$} [$inst getName] -> cluster]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} continue
    dict lappend ties $cluster $net
    dict set tie_cluster $net $cluster
}

# FIRST USED SPARE FLOP
# A spare flop counts as used here once its SE has left the ties of its
# cluster, since moving an SE that is still tied would change nothing.
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_SDFH_\d+$} [$inst getName] -> cluster]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $tie_cluster $net] && [dict get $tie_cluster $net] eq $cluster} continue
    lappend used [list [$inst getName] $cluster]
}
if {![llength $used]} {
    puts "eco3_bad_copy: no spare_*_SDFH_* flop in $::env(BAD_IN) has its SE off the ties"
    exit 1
}
lassign [lindex [lsort -dictionary -index 0 $used] 0] name cluster
set spare [$block findInst $name]
if {![dict exists $ties $cluster]} {
    puts "eco3_bad_copy: $cluster has no tie net"
    exit 1
}

# The tie with the fewest loads, so that the copy fails on the scan enable
# and not on a tie over its load limit.
set tie ""
foreach net [dict get $ties $cluster] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$tie eq "" || $loads < $fewest} {
        set tie $net
        set fewest $loads
    }
}

# SCAN ENABLE BACK ONTO THE TIE
# The spare, its scan-enable net and the tie net may be dont_touch, which
# forbids the edit, so the copy clears it on these three only.
set pin [$spare findITerm SE]
set enable [$pin getNet]
$spare setDoNotTouch 0
foreach net [list $enable $tie] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
$pin disconnect
$pin connect $tie
puts "eco3_bad_copy: $name/SE moved from [$enable getName] to [$tie getName], a tie of $cluster"
write_db $::env(BAD_OUT)
