# Cell area in the south strip and the east column

read_db $::env(ROW_USE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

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
    error "row use: no partition found"
}

# Split the rows as the spare cells' script does
set strip_top [$core yMin]
set channel_bottom [$core yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $port_x1} continue
    if {[$box yMax] <= $port_y0} { set strip_top [expr {max($strip_top, [$box yMax])}] }
    if {[$box yMin] >= $port_y1} { set channel_bottom [expr {min($channel_bottom, [$box yMin])}] }
}
set areas {strip column}
foreach area $areas {
    set row_area($area) 0.0
    set cell_area($area) 0.0
    set spare_area($area) 0.0
    set boxes($area) {}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top} {
        set area strip
    } elseif {[$box xMin] >= $port_x1 && [$box yMin] >= $strip_top && [$box yMax] <= $channel_bottom} {
        set area column
    } else {
        continue
    }
    set row_area($area) [expr {$row_area($area) + double([$box dx]) * [$box dy]}]
    lappend boxes($area) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Add up the cells whose centre stands on the rows, fill cells left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $areas {
        foreach row $boxes($area) {
            lassign $row x0 y0 x1 y1
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            set size [expr {double([$box dx]) * [$box dy]}]
            set cell_area($area) [expr {$cell_area($area) + $size}]
            if {[string match spare_* [$inst getName]]} {
                set spare_area($area) [expr {$spare_area($area) + $size}]
            }
            break
        }
    }
}

# Report in um2
set scale [expr {double([$block getDefUnits]) ** 2}]
foreach area $areas {
    if {$row_area($area) == 0} {
        error "row use: no rows in the $area"
    }
    puts [format "row use: %s rows %.1f um2, cells %.1f um2 (%.2f%%), of which spares %.2f um2, %.2f%% without them" \
        $area [expr {$row_area($area) / $scale}] [expr {$cell_area($area) / $scale}] \
        [expr {100 * $cell_area($area) / $row_area($area)}] [expr {$spare_area($area) / $scale}] \
        [expr {100 * ($cell_area($area) - $spare_area($area)) / $row_area($area)}]]
}
