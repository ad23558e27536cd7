# Spare cell procedures

# A row segment is a list: y x0 x1 orient site_width top. Free rows are a
# dict from each row's y to its free segments, in x order, without the y.
# A cluster's spot is a list: its distance from its place, its centre x and
# y, its cells, each a list: cell index level width x y orient, and whether
# it stands as a block or spread.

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

# Cut the parts of the row segments that lie under a macro
proc rows_clear_of_macros {rows} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clear {}
    foreach segment $rows {
        lassign $segment y x0 x1 orient site top
        set spans [list [list $x0 $x1]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y || $by0 >= $top} continue
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$bx1 <= $sx0 || $bx0 >= $sx1} {
                    lappend cut $span
                    continue
                }
                if {$bx0 > $sx0} { lappend cut [list $sx0 [expr {$sx0 + (($bx0 - $sx0) / $site) * $site}]] }
                if {$bx1 < $sx1} { lappend cut [list [expr {$sx1 - (($sx1 - $bx1) / $site) * $site}] $sx1] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span sx0 sx1
            if {$sx1 > $sx0} { lappend clear [list $y $sx0 $sx1 $orient $site $top] }
        }
    }
    return $clear
}

# Places of clusters in an area: lines of clusters along its long side,
# evenly spread across it, with a number of clusters a line. Staggered
# lines are shifted by half a pitch against each other.
proc cluster_places {extent along lines count stagger} {
    lassign $extent x0 y0 x1 y1
    set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set across [expr {$along eq "x" ? $y1 - $y0 : $x1 - $x0}]
    set pitch [expr {double($length) / $count}]
    set places {}
    for {set line 0} {$line < $lines} {incr line} {
        set shift 0.0
        if {$stagger} { set shift [expr {$line % 2 ? 0.25 * $pitch : -0.25 * $pitch}] }
        set side [expr {($line + 0.5) * $across / $lines}]
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {($index + 0.5) * $pitch + $shift}]
            if {$along eq "x"} {
                lappend places [list [expr {$x0 + $offset}] [expr {$y0 + $side}]]
            } else {
                lappend places [list [expr {$x0 + $side}] [expr {$y0 + $offset}]]
            }
        }
    }
    return [list $pitch $places]
}

# Points of the rows, every ten sites and at each row's end, on the rows'
# middle lines. A coarse set takes every fourth row and every fortieth site.
proc row_points {rows {coarse 0}} {
    set points {}
    set index 0
    foreach segment $rows {
        incr index
        if {$coarse && $index % 4} continue
        lassign $segment y x0 x1 orient site top
        set row_y [expr {($y + $top) / 2.0}]
        set step [expr {($coarse ? 40 : 10) * $site}]
        for {set x $x0} {$x < $x1} {incr x $step} { lappend points [list $x $row_y] }
        lappend points [list $x1 $row_y]
    }
    return $points
}

# Distance from each point to the nearest of some centres, or to a new
# centre where that is nearer
proc nearest_distances {points centres {nearest {}}} {
    set result {}
    set index 0
    foreach point $points {
        lassign $point x y
        set best [expr {[llength $nearest] ? [lindex $nearest $index] : ""}]
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        lappend result $best
        incr index
    }
    return $result
}

# Free stretches of each row segment between the placed cells and the
# placement blockages
proc free_rows {rows} {
    set height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    set row_ys [lsort -integer -unique [lmap segment $rows {lindex $segment 0}]]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        foreach y $row_ys {
            if {$y + $height > [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
        }
    }
    set free [dict create]
    foreach segment $rows {
        lassign $segment y x0 x1 orient site top
        set x $x0
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $x0 || $span_x0 >= $x1} continue
            if {$span_x0 > $x} { dict lappend free $y [list $x $span_x0 $orient $site $top] }
            set x [expr {max($x, $span_x1)}]
        }
        if {$x < $x1} { dict lappend free $y [list $x $x1 $orient $site $top] }
    }
    return $free
}

# Cut the sites of some cells out of the free rows
proc take_cells {free cells} {
    foreach cell $cells {
        lassign $cell name index level width x y orient
        set left {}
        foreach segment [dict get $free $y] {
            lassign $segment x0 x1 segment_orient site top
            if {$x1 <= $x || $x0 >= $x + $width} {
                lappend left $segment
                continue
            }
            if {$x0 < $x} { lappend left [list $x0 $x $segment_orient $site $top] }
            if {$x1 > $x + $width} { lappend left [list [expr {$x + $width}] $x1 $segment_orient $site $top] }
        }
        dict set free $y $left
    }
    return $free
}

# Find the free block of adjacent rows nearest to a point among those whose
# distance from it can be within a limit: its distance from the point, the
# lowest row's y, x on the site grid and the row height, or nothing
proc block_spot {free x y width count limit} {
    set best ""
    dict for {row_y segments} $free {
        foreach segment $segments {
            lassign $segment sx0 sx1 orient site top
            set height [expr {$top - $row_y}]
            if {abs($row_y + $count * $height / 2.0 - $y) > $limit} break
            if {$sx1 < $x - $width / 2.0 - $limit || $sx0 > $x + $width / 2.0 + $limit} continue
            set spans [list [list $sx0 $sx1]]
            for {set above 1} {$above < $count} {incr above} {
                set upper_y [expr {$row_y + $above * $height}]
                set upper [expr {[dict exists $free $upper_y] ? [dict get $free $upper_y] : {}}]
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
    }
    return $best
}

# Find the free gap nearest to a point that takes one cell, within a limit:
# its distance from the point, y, x on the site grid and orientation, or
# nothing
proc gap_spot {free x y width limit} {
    set best ""
    dict for {row_y segments} $free {
        foreach segment $segments {
            lassign $segment sx0 sx1 orient site top
            set rise [expr {abs(($row_y + $top) / 2.0 - $y)}]
            if {$rise > $limit} break
            if {$sx1 - $sx0 < $width} continue
            if {$sx1 < $x - $width / 2.0 - $limit || $sx0 > $x + $width / 2.0 + $limit} continue
            set left [expr {$sx0 + round(($x - $width / 2.0 - $sx0) / double($site)) * $site}]
            set left [expr {max($sx0, min($left, $sx0 + (($sx1 - $sx0 - $width) / $site) * $site))}]
            set cost [expr {abs($left + $width / 2.0 - $x) + $rise}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $left $orient]
            }
        }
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

# List the cells of a cluster from its mix (cell, count, tied level), with
# its two ties, widest first
proc cluster_members {mix} {
    set members {}
    foreach {name count level} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list $name $index $level [[find_master $name] getWidth]]
        }
    }
    lappend members [list TIEHIx1 tiehi tie [[find_master TIEHIx1] getWidth]] [list TIELOx1 tielo tie [[find_master TIELOx1] getWidth]]
    return [lsort -integer -decreasing -index 3 $members]
}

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

# Centre of a set of cells and its distance from a point, as a spot
proc cells_spot {cells x y kind} {
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign $cell name index level width cell_x cell_y orient height
        lappend xs $cell_x [expr {$cell_x + $width}]
        lappend ys $cell_y [expr {$cell_y + $height}]
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    return [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy [lmap cell $cells {lrange $cell 0 6}] $kind]
}

# Place a cluster near a point: as a block of one to four rows in the free
# sites nearest to it, where such a block lies within a limit. In rows too
# full for that, each cell, widest first, takes the free gap nearest to the
# point.
proc cluster_spot {free members x y limit} {
    set best ""
    for {set count 1} {$count <= 4} {incr count} {
        lassign [block_shape $members $count] width rows
        set spot [block_spot $free $x $y $width $count $limit]
        if {$spot eq ""} continue
        if {$best eq "" || [lindex $spot 0] < [lindex $best 0]} {
            set best [concat $spot [list $rows]]
        }
    }
    set cells {}
    if {$best ne "" && [lindex $best 0] <= $limit} {
        lassign $best cost row_y left height rows
        for {set row 0} {$row < [llength $rows]} {incr row} {
            set cell_x $left
            set cell_y [expr {$row_y + $row * $height}]
            set orient [lindex [dict get $free $cell_y] 0 2]
            foreach member [lindex $rows $row] {
                lassign $member name index level width
                lappend cells [list $name $index $level $width $cell_x $cell_y $orient $height]
                set cell_x [expr {$cell_x + $width}]
            }
        }
        return [cells_spot $cells $x $y block]
    }

    foreach member $members {
        lassign $member name index level width
        set window [ord::microns_to_dbu 1.0]
        while {[set gap [gap_spot $free $x $y $width $window]] eq "" || [lindex $gap 0] > $window} {
            set window [expr {2 * $window}]
            if {$window > [ord::microns_to_dbu 2000.0]} {
                error "spares: no free sites near [format {%.0f %.0f} $x $y] (database units)"
            }
        }
        lassign $gap cost cell_y cell_x orient
        set height [expr {[lindex [dict get $free $cell_y] 0 4] - $cell_y}]
        set cell [list $name $index $level $width $cell_x $cell_y $orient $height]
        lappend cells $cell
        set free [take_cells $free [list $cell]]
    }
    return [cells_spot $cells $x $y spread]
}

# Put clusters in the free rows nearest their places, then add one nearest
# the point farthest from any while that point lies beyond the reach.
# Returns the spots and the farthest distance, or an error.
proc fill_clusters {area free members places reach points} {
    set units [[ord::get_db_block] getDefUnits]
    set spots {}
    set centres {}
    foreach place $places {
        lassign $place x y
        set spot [cluster_spot $free $members $x $y [expr {$reach / 4}]]
        set free [take_cells $free [lindex $spot 3]]
        lappend spots $spot
        lappend centres [lrange $spot 1 2]
    }
    set nearest [nearest_distances $points $centres]
    while {1} {
        set farthest [tcl::mathfunc::max {*}$nearest]
        if {$farthest <= $reach} break
        lassign [lindex $points [lsearch -exact -real $nearest $farthest]] x y
        set spot [cluster_spot $free $members $x $y [expr {$reach / 4}]]
        if {[lindex $spot 0] > $reach} {
            error [format "the spare cells nearest to %.2f %.2f um in the %s stand %.2f um away, beyond the reach" \
                [expr {$x / $units}] [expr {$y / $units}] $area [expr {[lindex $spot 0] / $units}]]
        }
        set free [take_cells $free [lindex $spot 3]]
        lappend spots $spot
        set nearest [nearest_distances $points [list [lrange $spot 1 2]] $nearest]
    }
    return [list $spots $farthest]
}

# Plan the clusters of an area. Each layout of one to four lines, straight
# or staggered, takes the fewest clusters a line that meet the reach at
# their exact places, and up to three more. Each is filled in where its
# clusters, moved to free rows, leave a point beyond the reach, and the one
# that needs the fewest clusters in all is kept. Returns its spots.
proc plan_clusters {area rows reach members} {
    set units [[ord::get_db_block] getDefUnits]
    set extent [rows_extent $rows]
    lassign $extent x0 y0 x1 y1
    set along [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
    set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set coarse [row_points $rows 1]
    set points [row_points $rows]
    set free [free_rows $rows]

    set best ""
    set failure ""
    foreach {lines stagger} {1 0 2 0 2 1 3 0 3 1 4 0 4 1} {
        # Find the fewest clusters a line that meet the reach
        set count [expr {max(1, int(ceil($length / (2.0 * $reach))))}]
        while {$count * $lines <= 200} {
            lassign [cluster_places $extent $along $lines $count $stagger] pitch places
            if {[tcl::mathfunc::max {*}[nearest_distances $coarse $places]] <= $reach} break
            incr count
        }
        if {$count * $lines > 200} continue

        # Fill in each count and keep the fewest clusters
        for {set more 0} {$more <= 3} {incr more} {
            lassign [cluster_places $extent $along $lines [expr {$count + $more}] $stagger] pitch places
            if {[catch {fill_clusters $area $free $members $places $reach $points} result]} {
                set failure $result
                continue
            }
            lassign $result spots farthest
            if {$best eq "" || [llength $spots] < [llength [lindex $best 0]]} {
                set best [list $spots $farthest $lines $stagger [llength $places] $pitch]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no layout of clusters meets the reach in the $area: $failure"
    }
    lassign $best spots farthest lines stagger placed pitch
    puts [format "spares: %s %d clusters, %d in %d %s lines %.2f um apart and %d added, farthest point %.2f um from the nearest, reach %.1f um" \
        $area [llength $spots] $placed $lines [expr {$stagger ? "staggered" : "straight"}] [expr {$pitch / $units}] \
        [expr {[llength $spots] - $placed}] [expr {$farthest / $units}] [expr {$reach / double($units)}]]
    return $spots
}

# Create a cluster in its spot: its ties and tie nets, and its gates with
# every input tied, all kept from repair. Returns the gates, inputs tied,
# rows taken and area.
proc add_cluster {cluster spot} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $block spare_${cluster}_$level]
        $net setSigType SIGNAL
        dict set nets $level $net
    }

    set gates 0
    set tied 0
    set area 0
    set rows {}
    foreach cell [lindex $spot 3] {
        lassign $cell name index level width cell_x cell_y orient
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
        set area [expr {$area + $width * [$master getHeight]}]
        lappend rows $cell_y
    }
    # Mark the tie nets last, since a dont_touch net takes no new pin
    dict for {level net} $nets { $net setDoNotTouch 1 }
    return [list $gates $tied [llength [lsort -unique $rows]] $area]
}

# Add the planned clusters, each given with its area, numbered in order,
# join them to the supply nets and report them
proc add_clusters {clusters} {
    set units [[ord::get_db_block] getDefUnits]
    set number 0
    set total_cells 0
    set total_gates 0
    set total_area 0.0
    foreach {area spot} $clusters {
        set cluster [format c%02d $number]
        incr number
        lassign [add_cluster $cluster $spot] gates tied rows cell_area
        lassign $spot cost cx cy cells kind
        set total_cells [expr {$total_cells + $gates + 2}]
        set total_gates [expr {$total_gates + $gates}]
        set total_area [expr {$total_area + $cell_area}]
        puts [format "spares: %s %-6s at %7.2f %7.2f, %.2f um from its place, %s %d rows, %d gates, 2 ties, %d inputs tied, %.2f um2" \
            $cluster $area [expr {$cx / $units}] [expr {$cy / $units}] [expr {$cost / $units}] \
            [expr {$kind eq "block" ? "a block of" : "spread over"}] $rows $gates $tied [expr {$cell_area / double($units) / $units}]]
    }
    global_connect
    puts [format "spares: %d clusters, %d cells, %d gates and %d ties, %.2f um2" $number $total_cells $total_gates \
        [expr {$total_cells - $total_gates}] [expr {$total_area / $units / $units}]]
}
