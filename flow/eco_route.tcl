# wires that end on an m2 pin shape at a tile edge of the router's first pass
# the detailed route cuts its wires at the edges of its tiles of 7 gcells. where a kept wire on the m2 shape of a
# pin (the scan-enable pin of the sdfh flops) ends at such an edge, the first pass of a route that starts from
# kept wires takes the pin into the tile beyond the edge, which holds none of the pin's access points, and stops
# (DRT-1231). the nets of such wires, other than those already given, are returned as a dict of name to the net
# and the point, to be routed again
proc tile_edge_nets {block nets} {
    set grid [lrange [[$block getGCellGrid] getGridX] 0 1]
    set edge [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set m2_pins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[$shape getTechLayer] eq $m2} {
                            dict set m2_pins [$master getName]/[$mterm getName] 1
                        }
                    }
                }
            }
        }
    }
    set given {}
    foreach net $nets {
        dict set given [$net getName] 1
    }
    set cut {}
    foreach net [$block getNets] {
        set boxes {}
        foreach iterm [$net getITerms] {
            if {[dict exists $m2_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
                lappend boxes [$iterm getBBox]
            }
        }
        if {[llength $boxes] == 0 || [$net getWire] eq "NULL" || [dict exists $given [$net getName]]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] || [$decoder getLayer] ne $m2} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {$x % $edge != 0} {
                continue
            }
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set cut [$net getName] [list $net $x $y]
                }
            }
        }
    }
    return $cut
}
