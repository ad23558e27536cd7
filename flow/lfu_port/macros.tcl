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

# Move a y onto the M4 track grid, up from the south edge or down from the
# north edge. The register files' pins are on M4 and lie on its tracks
# (0.012 um plus multiples of 0.048) only when the macro's origin is on a
# multiple of 0.048, or the router finds no way into them.
proc on_m4_tracks {y {direction up}} {
    set pitch 0.048
    set steps [expr {$y / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [format %.3f [expr {$steps * $pitch}]]
}

# Stack three against the east edge from the north, pins facing west:
# descriptors next to the response registers, then both link copies. The
# column steps west from the core's edge, by less than one M5 pitch, until
# its pins lie 22 nm past an M5 pitch (10 nm clear of the track), where the
# router reaches them without crowding the memory's M4 supply straps.
set x [expr {floor(($right - $width - 0.022) / 0.048 + 1e-6) * 0.048 + 0.022}]
set y [on_m4_tracks [expr {$top - $height}] down]
foreach unit {u_desc_hi u_link_dq u_link_pg} {
    place_macro -macro_name [find_regfile $unit] -location [list $x $y] -orientation R0 -exact
    set y [expr {$y - $height}]
}

# Put two against the west edge, mirrored so that their pins face east:
# the other descriptor half in the north corner, the free FIFO in the south
# corner next to the ingress pins. Their pins then lie where an M5 track
# crosses them, which draws the router into vias on the pins that crowd the
# ends of the register file's M4 supply straps, so the column moves east
# until its pins meet the M5 tracks as the east column's do (26 nm here).
set track 48
set east_pin [expr {round($x * 1000) % $track}]
set west_pin [expr {round(($left + $width) * 1000) - 24}]
set shift [expr {(($east_pin - $west_pin) % $track + $track) % $track}]
set west [format %.3f [expr {$left + $shift / 1000.0}]]
place_macro -macro_name [find_regfile u_desc_lo] -location [list $west [on_m4_tracks [expr {$top - $height}] down]] -orientation MY -exact
place_macro -macro_name [find_regfile u_free] -location [list $west [on_m4_tracks $bottom]] -orientation MY -exact

# Fix them and keep cells off their edges
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts "macros: [$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] [$inst getOrient]"
    }
}
