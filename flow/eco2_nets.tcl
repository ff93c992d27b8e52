# WIRING DIGESTS
# Each routed net's encoded wire, as two checksums over its opcodes and data,
# so that a stage can show that a net's wiring is exactly as it was.
proc wire_digest {wire} {
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    list [$wire length] [zlib crc32 $data] [zlib adler32 $data]
}

proc write_wire_digests {file} {
    set handle [open $file w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        puts $handle "[$net getName]\t[wire_digest [$net getWire]]"
        incr count
    }
    close $handle
    return $count
}

# Nets of the start whose wiring is missing or differs, and nets that have
# wiring now but had none at the start.
proc changed_wires {file} {
    set block [ord::get_db_block]
    set start [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name digest
        dict set start $name $digest
    }
    close $handle
    set changed {}
    dict for {name digest} $start {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend changed "$name lost its wire"
        } elseif {[wire_digest [$net getWire]] ne $digest} {
            lappend changed "$name was rewired"
        }
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && ![dict exists $start [$net getName]]} {
            lappend changed "[$net getName] is new wiring"
        }
    }
    list [dict size $start] $changed
}

# HELD WIRING
# The detailed router leaves special nets as they are and routes around
# their special wiring. Each routed net gets a special copy of its wire's
# segments and vias and is marked special, and the copy is removed after
# the route. The net's own wire is detached meanwhile, and its pins are
# disconnected, since the router crashes writing access points for pins of a
# special net (dbITerm::setAccessPoint). The router stops on
# a special net's route guides (DRT-0218), so they are kept aside and put
# back afterwards.
proc hold_wiring {} {
    set held {}
    set ::held_guides [dict create]
    set ::held_terms [dict create]
    set ::held_wires [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set copy [odb::dbSWire_create $net ROUTED]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $copy [$shape getTechVia] $x $y NONE
                    } else {
                        odb::dbSBox_create $copy [$shape getVia] $x $y NONE
                    }
                } else {
                    odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set ::held_guides [$net getName] $guides
        $net clearGuides
        set terms {}
        foreach term [$net getITerms] {
            lappend terms $term
            $term disconnect
        }
        dict set ::held_terms [$net getName] $terms
        set wire [$net getWire]
        odb::dbWire_detach $wire
        dict set ::held_wires [$net getName] $wire
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_wiring {held} {
    foreach net $held {
        foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
        $net clearSpecial
        foreach term [dict get $::held_terms [$net getName]] { $term connect $net }
        odb::dbWire_attach [dict get $::held_wires [$net getName]] $net
        foreach guide [dict get $::held_guides [$net getName]] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $term
        }
    }
}
