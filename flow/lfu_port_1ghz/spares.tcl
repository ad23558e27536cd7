# Spare cells of the partition

source [file join [file dirname [info script]] ../common/spare_cells.tcl]

set block [ord::get_db_block]

# Cells of a cluster and the level that each one's inputs are tied to, the
# one of lower leakage at the slow corner
set spare_cells {
    INVx1 3 low
    INVx2 1 low
    NAND2x1 1 low
    NOR2x1 1 high
    AND2x2 2 low
    AND3x1 1 low
    AND4x1 1 low
    OR2x2 1 high
    OR3x1 1 high
    XNOR2x1 1 low
    AO21x1 1 high
    AO32x1 2 high
    AO332x1 1 high
    OA211x2 1 high
    OA332x1 1 high
    FAx1 1 low
}
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]

# Collect the row segments between the register files
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [rows_clear_of_macros $rows]
if {![llength $rows]} {
    error "spares: no rows clear of the register files"
}

# Plan the clusters, then add them
set clusters {}
foreach spot [plan_clusters logic $rows $reach [cluster_members $spare_cells]] {
    lappend clusters logic $spot
}
add_clusters $clusters
