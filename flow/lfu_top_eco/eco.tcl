# Interface ECO: scheduler bus to the east edge

source [file join [file dirname [info script]] bus_delay.tcl]

# Read the libraries and the base's routed layout
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]

# Time with the ECO's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the horizontal tracks of the north channel that no full-width strap
# covers
set channel_y0 [[[$block findInst u_port0] getBBox] yMax]
foreach name {M4 M6} {
    set layer [$tech findLayer $name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMax] - [$box xMin] < ([$core_box xMax] - [$core_box xMin]) / 2} continue
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set tracks 0
    set clear 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $channel_y0 || $y > [$die_box yMax]} continue
        incr tracks
        set free 1
        foreach strap $straps {
            lassign $strap y0 y1
            if {$y + $reach > $y0 && $y - $reach < $y1} { set free 0 }
        }
        incr clear $free
    }
    puts "eco: north channel $name, $tracks tracks, $clear clear of straps"
}

# Find the free rows: the top 8 rows of the core, holding taps and end caps
# alone
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_y0 [expr {[$core_box yMax] - 8 * $row_height}]
set free_y1 [$core_box yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $free_y0 || [$box yMax] > $free_y1} continue
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        error "eco: [$inst getName] stands in the free rows"
    }
}

# Route with the base's layers and adjustment. In the north channel M2
# serves the cells' pins and the rails, and the global route put most of the
# bus there at 2.3 times M4's resistance, so the channel's M2 keeps a tenth
# of its capacity and the bus goes to M4 and M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_region_adjustment [list [ord::dbu_to_microns [$core_box xMin]] \
    [ord::dbu_to_microns $channel_y0] [ord::dbu_to_microns [$die_box xMax]] \
    [ord::dbu_to_microns [$die_box yMax]]] -layer M2 -adjustment 0.9

# Start the incremental route, so that the edits below are routed at its end
global_route -start_incremental

# Remove the free rows' placement blockages
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $free_y0 && [$box yMax] <= $free_y1} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "eco: $removed blockages removed from the free rows"

# Take the scheduler pins in the base's order, west to east on the north edge
set pins {}
foreach bterm [$block getBTerms] {
    if {![string match sch* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMax] != [$die_box yMax]} {
        error "eco: [$bterm getName] is not on the base's north edge"
    }
    lappend pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pins [lsort -integer -index 1 $pins]
puts "eco: [llength $pins] scheduler pins in the base's order"

# Put them on the east edge from its north end, on every second M4 track
# below the core's north edge, in the same order
set m4 [$tech findLayer M4]
set tracks [lsort -integer -decreasing [[$block findTrackGrid $m4] getGridY]]
set tracks [lmap y $tracks { expr {$y < [$core_box yMax] ? $y : [continue]} }]
if {[llength $tracks] < 2 * [llength $pins]} {
    error "eco: [llength $tracks] M4 tracks below the core's north edge"
}
set width [ord::dbu_to_microns [$m4 getWidth]]
set east [ord::dbu_to_microns [$die_box xMax]]
set index 0
foreach item $pins {
    set bterm [lindex $item 0]
    set y [ord::dbu_to_microns [lindex $tracks [expr {2 * $index}]]]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $east $y] -pin_size [list 0.4 $width] \
        -force_to_die_boundary
    incr index
}
set last [ord::dbu_to_microns [lindex $tracks [expr {2 * ($index - 1)}]]]
puts [format "eco: %d pins on the east edge on M4, %.3f to %.3f um" $index \
    [ord::dbu_to_microns [lindex $tracks 0]] $last]

# Return the instance pin of a net's one cell, or fail
proc net_cell_pin {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "eco: [$net getName] has [llength $iterms] cell pins"
    }
    return [lindex $iterms 0]
}

# Cut each route into equal segments of at most 150 um with a repeater at
# each cut. A response also gets one beside its driver, a port buffer
# weaker than the chip's driver that the request budget assumes.
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set segment [ord::microns_to_dbu 150]
set added {}
set rerouted {}
set index 0
foreach item $pins {
    set bterm [lindex $item 0]
    set net [$bterm getNet]
    set iterm [net_cell_pin $net]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set cell [[$iterm getInst] getBBox]
    set pin [$bterm getBBox]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set length [expr {abs([$pin xMax] - $cell_x) + abs([$pin yMin] - $cell_y)}]
    set cuts [expr {int(ceil(double($length) / $segment)) - 1}]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]

    # Place the repeaters from the cell toward the pin, spread over the
    # free rows by the pin's order
    set places {}
    if {$output} { lappend places $cell_x }
    for {set cut 1} {$cut <= $cuts} {incr cut} {
        lappend places [expr {$cell_x + $cut * ([$pin xMax] - $cell_x) / ($cuts + 1)}]
    }
    set y [expr {$free_y0 + ($index % 8) * $row_height}]
    lappend rerouted $net

    # Chain them from the cell: a response's driver moves to a new net, a
    # request's port buffer to the last one, and the port keeps its net
    if {[llength $places]} {
        $iterm disconnect
        set previous [odb::dbNet_create $block "eco_${name}_net0"]
        $iterm connect $previous
        lappend rerouted $previous
        set count 0
        foreach x $places {
            set inst [odb::dbInst_create $block $repeater "eco_${name}_$count"]
            $inst setLocation [expr {$x - [$repeater getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            lappend added $inst
            incr count
            if {$count == [llength $places]} {
                set next $net
            } else {
                set next [odb::dbNet_create $block "eco_${name}_net$count"]
                lappend rerouted $next
            }
            if {$output} {
                [$inst findITerm A] connect $previous
                [$inst findITerm Y] connect $next
            } else {
                [$inst findITerm Y] connect $previous
                [$inst findITerm A] connect $next
            }
            set previous $next
        }
    }
    incr index
}
puts "eco: [llength $added] repeaters on [llength $pins] routes"

# Legalize the repeaters alone: every other cell is locked meanwhile and
# then given back its own status
set new_cells [dict create]
foreach inst $added {
    dict set new_cells $inst 1
}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Check that every repeater stands in the free rows
set outside 0
foreach inst $added {
    set box [$inst getBBox]
    if {[$box yMin] < $free_y0 || [$box yMax] > $free_y1} {
        puts "eco: [$inst getName] left the free rows"
        incr outside
    }
}
if {$outside} {
    error "eco: $outside repeaters outside the free rows"
}

# Route the touched nets anew
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets routed again"

# Time the bus on the global route
estimate_parasitics -global_routing
report_bus_delay "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_OUT_ODB)
