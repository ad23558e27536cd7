# Register file placement, one-class derivative

source [file join [file dirname [info script]] ../lfu_port/macros.tcl]

# Keep M5 off the east column's first track past its pins. A via dropped on
# that track, 14 nm east of the pins, has an M4 enclosure that reaches the
# ends of the register file's M4 supply straps 24 nm east of the pins, and
# the first route of this partition left nine shorts and spacing faults
# there at u_link_dq. The track west of the pins stays free for access.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + [ord::microns_to_dbu 0.030]}]
    set x1 [expr {[$box xMin] + [ord::microns_to_dbu 0.046]}]
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    puts "macros: M5 kept off [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um beside [$inst getName]"
}
