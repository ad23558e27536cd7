# Floorplan blockages

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster lfu_port]
set sizes [top_outline [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set port_y0 [dict get $sizes port_y]
set port_y1 [expr {$port_y0 + [ord::dbu_to_microns [$master getHeight]]}]

proc block_placement {x0 y0 x1 y1} {
    return [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}

# Keep cells out of the channels between partitions, whose rows are too short for taps
for {set index 0} {$index < 3} {incr index} {
    set x0 [expr {[dict get $sizes port_x] + $index * [dict get $sizes step] + [ord::dbu_to_microns [$master getWidth]]}]
    block_placement $x0 $port_y0 [expr {$x0 + [dict get $sizes channel]}] $port_y1
}

# Keep the top 8 rows of the north channel free for the repeaters of the
# scheduler bus's move to the east edge. The blockage is soft because these
# rows keep their taps, which the ECO's repeaters need.
set core [$block getCoreArea]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set free_rows [block_placement [ord::dbu_to_microns [$core xMin]] [expr {$core_y1 - 8 * 0.27}] \
    [ord::dbu_to_microns [$core xMax]] $core_y1]
$free_rows setSoft

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Turn off the router's crosstalk repair, which buffers nets against crosstalk.
# Neither the specification nor sign-off asks for them, and after global
# route they put 4,001 buffers on nets of the base that met every limit.
source $::env(ROUTER_SETTINGS)
