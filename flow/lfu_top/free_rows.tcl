# Free rows of the north channel

# Close the free rows to placement between their taps and end caps. The
# soft blockage of the floorplan keeps global placement out, but repair and
# legalization heeded it not and put hold buffers there. A hard blockage
# must not cover a fixed cell, so each row gets one for each gap. The ECO
# removes them before it places its repeaters.
set block [ord::get_db_block]
set free ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { set free [$blockage getBBox] }
}
if {$free eq ""} {
    error "free rows: no soft blockage over the north channel"
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$free yMin] || [$box yMax] > [$free yMax]} continue
    set fixed {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] != [$box yMin] || [$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
        lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $fixed] {
        lassign $span x0 x1
        if {$x0 > $x} {
            odb::dbBlockage_create $block $x [$box yMin] $x0 [$box yMax]
            incr gaps
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
        incr gaps
    }
}
puts "free rows: $gaps hard blockages between the taps"
