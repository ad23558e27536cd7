# Register file placement

# Find a register file by the wrapper instance that holds it
proc find_regfile {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}\[./\]*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] register files found for $unit"
    }
    return [lindex $found 0]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set width 8.36
set height 33.6

# Stack three against the east edge from the north, pins facing west:
# descriptors next to the response registers, then both link copies
set x [expr {$right - $width}]
set y [expr {$top - $height}]
foreach unit {u_desc_hi u_link_dq u_link_pg} {
    place_macro -macro_name [find_regfile $unit] -location [list $x $y] -orientation R0 -exact
    set y [expr {$y - $height}]
}

# Put two against the west edge, mirrored so that their pins face east:
# the other descriptor half in the north corner, the free FIFO in the south
# corner next to the ingress pins
place_macro -macro_name [find_regfile u_desc_lo] -location [list $left [expr {$top - $height}]] -orientation MY -exact
place_macro -macro_name [find_regfile u_free] -location [list $left $bottom] -orientation MY -exact

# Fix them and keep cells off their edges
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts "macros: [$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] [$inst getOrient]"
    }
}
