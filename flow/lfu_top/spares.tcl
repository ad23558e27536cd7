# Spare cells of the top

set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells of a cluster and the level that each one's inputs are tied to, the
# one of lower leakage at the slow corner
set spare_cells {
    INVx1 3 low
    INVx2 1 low
    NAND2x1 1 low
    NOR2x1 1 high
    AND2x2 2 low
    AND3x1 1 low
    OR2x2 1 high
    OR3x1 1 high
    XOR2x1 1 low
    AO21x1 1 high
    AO32x1 2 high
    AO332x1 1 high
    OA211x2 1 high
    OA332x1 1 high
}
set reach [ord::microns_to_dbu 35.0]
set units [$block getDefUnits]

# Find the partition row
set port_x1 0
set port_y0 [$core yMax]
set port_y1 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfu_port"} continue
    set box [$inst getBBox]
    set port_x1 [expr {max($port_x1, [$box xMax])}]
    set port_y0 [expr {min($port_y0, [$box yMin])}]
    set port_y1 [expr {max($port_y1, [$box yMax])}]
}
if {$port_x1 == 0} {
    error "spares: no partition found"
}

# Collect the row segments of the south strip and of the east column. The
# strip ends at the last row under the partitions and the column at the
# north channel's first row that crosses them.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set strip_top [$core yMin]
set channel_bottom [$core yMax]
foreach segment $segments {
    lassign $segment y x0 x1 orient site top
    if {$x0 >= $port_x1} continue
    if {$top <= $port_y0} { set strip_top [expr {max($strip_top, $top)}] }
    if {$y >= $port_y1} { set channel_bottom [expr {min($channel_bottom, $y)}] }
}
set strip_rows {}
set column_rows {}
foreach segment $segments {
    lassign $segment y x0 x1 orient site top
    if {$top <= $strip_top} {
        lappend strip_rows $segment
    } elseif {$x0 >= $port_x1 && $y >= $strip_top && $top <= $channel_bottom} {
        lappend column_rows $segment
    }
}
if {![llength $strip_rows] || ![llength $column_rows]} {
    error "spares: no rows in the south strip or the east column"
}

# Extent of a set of row segments: x0 y0 x1 y1
proc rows_extent {rows} {
    set x0 [lindex $rows 0 1]
    set x1 [lindex $rows 0 2]
    set y0 [lindex $rows 0 0]
    set y1 [lindex $rows 0 5]
    foreach segment $rows {
        lassign $segment y sx0 sx1 orient site top
        set x0 [expr {min($x0, $sx0)}]
        set x1 [expr {max($x1, $sx1)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $top)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Spread a number of clusters evenly along the long side of an area, on its
# middle line
proc cluster_places {extent along count} {
    lassign $extent x0 y0 x1 y1
    set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set pitch [expr {double($length) / $count}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($index + 0.5) * $pitch}]
        if {$along eq "x"} {
            lappend places [list [expr {$x0 + $offset}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            lappend places [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $offset}]]
        }
    }
    return [list $pitch $places]
}

# Farthest distance from a point of the rows, every ten sites and at each
# row's end, to the nearest cluster centre
proc farthest_point {rows centres} {
    set farthest 0.0
    foreach segment $rows {
        lassign $segment y x0 x1 orient site top
        set row_y [expr {($y + $top) / 2.0}]
        set points {}
        for {set x $x0} {$x < $x1} {incr x [expr {10 * $site}]} { lappend points $x }
        lappend points $x1
        foreach x $points {
            set nearest ""
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($row_y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    return $farthest
}

# Free stretches of each row segment between the placed cells, as row
# segments of their own
proc free_segments {rows} {
    set height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    set free {}
    foreach segment $rows {
        lassign $segment y x0 x1 orient site top
        set x $x0
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $x0 || $span_x0 >= $x1} continue
            if {$span_x0 > $x} { lappend free [list $y $x $span_x0 $orient $site $top] }
            set x [expr {max($x, $span_x1)}]
        }
        if {$x < $x1} { lappend free [list $y $x $x1 $orient $site $top] }
    }
    return $free
}

# Find the free spot of a block of adjacent rows nearest to a point: its
# distance from the point, the lowest row's y, x on the site grid and the
# row height
proc block_spot {rows x y width count} {
    set by_row [dict create]
    foreach segment $rows {
        dict lappend by_row [lindex $segment 0] [lrange $segment 1 2]
    }
    set best ""
    foreach segment $rows {
        lassign $segment row_y sx0 sx1 orient site top
        set height [expr {$top - $row_y}]
        set spans [list [list $sx0 $sx1]]
        for {set above 1} {$above < $count} {incr above} {
            set upper [expr {[dict exists $by_row [expr {$row_y + $above * $height}]] ? [dict get $by_row [expr {$row_y + $above * $height}]] : {}}]
            set common {}
            foreach span $spans {
                foreach other $upper {
                    set low [expr {max([lindex $span 0], [lindex $other 0])}]
                    set high [expr {min([lindex $span 1], [lindex $other 1])}]
                    if {$high - $low >= $width} { lappend common [list $low $high] }
                }
            }
            set spans $common
        }
        foreach span $spans {
            lassign $span low high
            if {$high - $low < $width} continue
            set left [expr {$low + round(($x - $width / 2.0 - $low) / double($site)) * $site}]
            set left [expr {max($low, min($left, $low + (($high - $low - $width) / $site) * $site))}]
            set cost [expr {abs($left + $width / 2.0 - $x) + abs($row_y + $count * $height / 2.0 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $left $height]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free rows near [format {%.0f %.0f} $x $y] (database units)"
    }
    return $best
}

proc find_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spares: no master ${name}_ASAP7_75t_R"
    }
    return $master
}

# List the cells of a cluster, widest first
set members {}
foreach {name count level} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $name $index $level [[find_master $name] getWidth]]
    }
}
lappend members [list TIEHIx1 tiehi tie [[find_master TIEHIx1] getWidth]] [list TIELOx1 tielo tie [[find_master TIELOx1] getWidth]]
set members [lsort -integer -decreasing -index 3 $members]

# Split the cells of a cluster over a given number of rows: the block's
# width and each row's cells
proc block_shape {members count} {
    set widths [lrepeat $count 0]
    set rows [lrepeat $count {}]
    foreach member $members {
        set row 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $row]} { set row $index }
        }
        lset widths $row [expr {[lindex $widths $row] + [lindex $member 3]}]
        set list [lindex $rows $row]
        lappend list $member
        lset rows $row $list
    }
    return [list [tcl::mathfunc::max {*}$widths] $rows]
}

# Take the block of one to four rows that fits nearest to a point
proc cluster_spot {free members x y} {
    set best ""
    for {set count 1} {$count <= 4} {incr count} {
        lassign [block_shape $members $count] width rows
        if {[catch {block_spot $free $x $y $width $count} spot]} continue
        if {$best eq "" || [lindex $spot 0] < [lindex $best 0]} {
            set best [concat $spot [list $width $rows]]
        }
    }
    if {$best eq ""} {
        error "spares: no free rows near [format {%.0f %.0f} $x $y] (database units)"
    }
    return $best
}

# Find the fewest clusters for each area whose blocks, moved to the free
# rows nearest their places, leave no row farther than the reach. The
# least count comes from the area's half width across.
set clusters {}
foreach {area along rows} [list strip x $strip_rows column y $column_rows] {
    set extent [rows_extent $rows]
    lassign $extent x0 y0 x1 y1
    set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set across [expr {($along eq "x" ? $y1 - $y0 : $x1 - $x0) / 2.0}]
    if {$across >= $reach} {
        error "spares: the $area is wider than twice the reach"
    }
    set count [expr {int(ceil($length / (2.0 * ($reach - $across))))}]
    set free [free_segments $rows]
    while {1} {
        lassign [cluster_places $extent $along $count] pitch places
        set spots {}
        set centres {}
        foreach place $places {
            lassign $place x y
            set spot [cluster_spot $free $members $x $y]
            lassign $spot cost row_y left height width rows_of_cells
            lappend spots $spot
            lappend centres [list [expr {$left + $width / 2.0}] [expr {$row_y + [llength $rows_of_cells] * $height / 2.0}]]
        }
        set farthest [farthest_point $rows $centres]
        if {$farthest <= $reach} break
        puts [format "spares: %s with %d clusters leaves a point of its rows %.2f um from the nearest" $area $count [expr {$farthest / $units}]]
        incr count
    }
    puts [format "spares: %s %d clusters %.2f um apart, farthest point %.2f um from the nearest, reach %.1f um" \
        $area $count [expr {$pitch / $units}] [expr {$farthest / $units}] [expr {$reach / double($units)}]]
    foreach spot $spots { lappend clusters $area $free $spot }
}

# Create each cluster: its ties and tie nets, its gates with every input
# tied, all placed in a block of rows and kept from repair
set number 0
set total_cells 0
set total_gates 0
set total_area 0.0
foreach {area rows spot} $clusters {
    set cluster [format c%02d $number]
    incr number
    lassign $spot cost row_y left height block_width row_members
    set block_rows [llength $row_members]

    set nets [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $block spare_${cluster}_$level]
        $net setSigType SIGNAL
        dict set nets $level $net
    }

    set cells 0
    set gates 0
    set tied 0
    set cluster_area 0
    for {set row 0} {$row < $block_rows} {incr row} {
        set cell_x $left
        set cell_y [expr {$row_y + $row * $height}]
        set orient ""
        foreach segment $rows {
            if {[lindex $segment 0] == $cell_y && [lindex $segment 1] <= $left && [lindex $segment 2] >= $left + $block_width} {
                set orient [lindex $segment 3]
            }
        }
        foreach member [lindex $row_members $row] {
            lassign $member name index level width
            set master [find_master $name]
            if {$level eq "tie"} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
                if {$index eq "tiehi"} {
                    [$inst findITerm H] connect [dict get $nets high]
                } else {
                    [$inst findITerm L] connect [dict get $nets low]
                }
            } else {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${name}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                    [$inst findITerm [$mterm getName]] connect [dict get $nets $level]
                    incr tied
                }
                incr gates
            }
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            set cell_x [expr {$cell_x + $width}]
            set cluster_area [expr {$cluster_area + $width * $height}]
            incr cells
        }
    }
    # Mark the tie nets last, since a dont_touch net takes no new pin
    dict for {level net} $nets { $net setDoNotTouch 1 }

    set total_cells [expr {$total_cells + $cells}]
    set total_gates [expr {$total_gates + $gates}]
    set total_area [expr {$total_area + $cluster_area}]
    puts [format "spares: %s %-6s at %7.2f %7.2f, %.2f um from its place, %d gates, 2 ties, %d inputs tied, %.2f um2" \
        $cluster $area [expr {($left + $block_width / 2.0) / $units}] \
        [expr {($row_y + $block_rows * $height / 2.0) / $units}] [expr {$cost / $units}] \
        $gates $tied [expr {$cluster_area / double($units) / $units}]]
}

# Join the new cells to the supply nets
global_connect

puts [format "spares: %d clusters, %d cells, %d gates and %d ties, %.2f um2" $number $total_cells $total_gates \
    [expr {$total_cells - $total_gates}] [expr {$total_area / $units / $units}]]
