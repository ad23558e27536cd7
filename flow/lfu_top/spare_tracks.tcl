# Free tracks at the spare clusters

read_db $::env(TRACKS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reach [ord::microns_to_dbu [expr {[info exists ::env(TRACKS_REACH)] ? $::env(TRACKS_REACH) : 35.0}]]
set layers {M4 M6}
set core [$block getCoreArea]

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# Find each cluster's box from its cells
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
            [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set boxes $cluster $edges
}
if {[dict size $boxes] == 0} {
    error "spares: no spare cell in $::env(TRACKS_ODB)"
}
puts "spares: [dict size $boxes] clusters, reach [microns $reach] um"

# Clip each cluster's reach window to the core
set windows [dict create]
dict for {cluster edges} $boxes {
    lassign $edges x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    dict set windows $cluster [list $cx $cy \
        [expr {max([$core xMin], $cx - $reach)}] [expr {max([$core yMin], $cy - $reach)}] \
        [expr {min([$core xMax], $cx + $reach)}] [expr {min([$core yMax], $cy + $reach)}]]
}

# Read the track positions of each layer
set tracks [dict create]
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
        error "spares: no horizontal layer $name"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [llength [$grid getGridY]] == 0} {
        error "spares: no tracks on $name"
    }
    dict set tracks $name [lsort -integer -unique [$grid getGridY]]
}

# Note a shape on a layer against every track that it covers, as an x span
set taken [dict create]
set shape_count [dict create]
foreach name $layers { dict set shape_count $name 0 }
proc take {name x0 y0 x1 y1} {
    global tracks taken
    set grid [dict get $tracks $name]
    set index [expr {[lsearch -integer -sorted -bisect $grid $y0] + 1}]
    if {$index > 0 && [lindex $grid $index-1] == $y0} { incr index -1 }
    while {$index < [llength $grid] && [lindex $grid $index] <= $y1} {
        dict lappend taken $name,$index [list $x0 $x1]
        incr index
    }
}

# Take the routed wires, their vias included
set wire_shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} { set via [$wire_shape getVia] }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set names [list [[$wire_shape getTechLayer] getName]]
        }
        foreach name $names {
            if {$name ni $layers} continue
            take $name [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]
            dict incr shape_count $name
        }
    }
}
foreach name $layers {
    if {[dict get $shape_count $name] == 0} {
        error "spares: no routed wire on $name in $::env(TRACKS_ODB)"
    }
    puts "spares: [dict get $shape_count $name] routed shapes on $name"
}

# Take the supply straps and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set names [list [[$sbox getTechLayer] getName]]
            }
            foreach name $names {
                if {$name in $layers} { take $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] }
            }
        }
    }
}

# Take the whole box of a macro or partition that blocks a layer
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} { lappend blocked [$layer getName] }
    }
    set box [$inst getBBox]
    foreach name [lsort -unique $blocked] {
        if {$name in $layers} { take $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
}

# Count the tracks of each window free from the cluster to its west edge,
# to its east edge and across
set fields {}
dict for {cluster window} $windows {
    lassign $window cx cy x0 y0 x1 y1
    set line [format "spares: %s at %s %s, window x %s to %s, y %s to %s um" $cluster \
        [microns $cx] [microns $cy] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
    foreach name $layers {
        set grid [dict get $tracks $name]
        set total 0
        set west 0
        set east 0
        set across 0
        for {set index 0} {$index < [llength $grid]} {incr index} {
            set y [lindex $grid $index]
            if {$y < $y0 || $y > $y1} continue
            incr total
            set west_free 1
            set east_free 1
            if {[dict exists $taken $name,$index]} {
                foreach span [dict get $taken $name,$index] {
                    lassign $span span_x0 span_x1
                    if {$span_x1 > $x0 && $span_x0 < $cx} { set west_free 0 }
                    if {$span_x1 > $cx && $span_x0 < $x1} { set east_free 0 }
                }
            }
            incr west $west_free
            incr east $east_free
            incr across [expr {$west_free && $east_free}]
        }
        if {$total == 0} {
            error "spares: no $name track in the window of $cluster"
        }
        append line [format ", %s %d tracks, %d free west, %d east, %d across" $name $total $west $east $across]
    }
    puts $line
}
