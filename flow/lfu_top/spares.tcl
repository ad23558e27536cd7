# Spare cells of the top

source [file join [file dirname [info script]] ../common/spare_cells.tcl]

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

# Plan the clusters of both areas, then add them
set members [cluster_members $spare_cells]
set clusters {}
foreach {area rows} [list strip $strip_rows column $column_rows] {
    foreach spot [plan_clusters $area $rows $reach $members] { lappend clusters $area $spot }
}
add_clusters $clusters
