# Macro placement, one-class derivative

source [file join [file dirname [info script]] ../lfu_top/outline.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the partitions and SRAMs by their masters
set ports {}
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lfu_port"} {
        if {![regexp {u_port([0-3])$} [$inst getName] -> index]} {
            error "unexpected partition instance [$inst getName]"
        }
        dict set ports $index $inst
    } elseif {[string match fakeram* $master]} {
        dict set rams $master $inst
    }
}
if {[dict size $ports] != 4 || [dict size $rams] != 2} {
    error "expected 4 partitions and 2 SRAMs, found [dict size $ports] and [dict size $rams]"
}

# Check the die against the partition's size
set port_master [[dict get $ports 0] getMaster]
set sizes [top_outline [ord::dbu_to_microns [$port_master getWidth]] [ord::dbu_to_microns [$port_master getHeight]]]
if {abs([ord::dbu_to_microns [$die xMax]] - [dict get $sizes width]) > 0.001 ||
    abs([ord::dbu_to_microns [$die yMax]] - [dict get $sizes height]) > 0.001} {
    error "die does not match the partition's size: rerun the floorplan from its LEF"
}

# Place the partitions in one row, u_port0 at the west end
dict for {index inst} $ports {
    set x [expr {[dict get $sizes port_x] + $index * [dict get $sizes step]}]
    place_macro -macro_name [$inst getName] -location [list $x [dict get $sizes port_y]] -orientation R0
}

# Stand the counter SRAM against the east edge, level with the partitions' south
# edge, pins facing west toward the purge counter logic
set counts [dict get $rams fakeram7_128x64]
set x [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [[$counts getMaster] getWidth]]}]
place_macro -macro_name [$counts getName] -location [list $x [dict get $sizes port_y]] -orientation R0

# Put the event log SRAM in the south strip at the west end of the east
# column, centred under the column's first two pairs of M7 straps and midway
# between the chip's first VDD and VSS M8 straps, so that each rail reaches it
# through two straps and short M7 runs. Pins face west.
source [file join [file dirname [info script]] straps.tcl]
set log [dict get $rams fakeram7_64x28]
set log_master [$log getMaster]
set east [expr {[dict get $sizes port_x] + 3 * [dict get $sizes step] + [ord::dbu_to_microns [$port_master getWidth]]}]
set east_strap_gap [east_strap_start $east [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [[$counts getMaster] getWidth]] \
    $east_strap_gap $east_strap_pitch]
set centre_x [expr {$east + $east_strap_gap + ($east_strap_pitch + $east_strap_pair) / 2.0}]
set centre_y [expr {($m8_strap_first(VDD) + $m8_strap_first(VSS)) / 2.0}]
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y [ord::dbu_to_microns [$core yMin]]
set x [expr {$centre_x - [ord::dbu_to_microns [$log_master getWidth]] / 2.0}]
set y [expr {$core_y + round(($centre_y - [ord::dbu_to_microns [$log_master getHeight]] / 2.0 - $core_y) / $row) * $row}]
place_macro -macro_name [$log getName] -location [list $x $y] -orientation R0

# Fix every macro and report where it stands
foreach inst [concat [dict values $ports] [dict values $rams]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-10s %-16s at %8.3f %8.3f to %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}
