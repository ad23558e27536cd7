# Purge counter region, one-class derivative

# The 128 pending counts talk only to the flush logic beside the 128x64 and
# take narrow event buses from the partitions. Left free, the placer spread
# them over the strip under u_port2 and u_port3, where the ingress and
# credit buses cross it. Global placement holds them in the top of the east
# column, and the region is dropped again after it, so that repair and
# legalization see no fence.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the counters' registers and clock gates by name
proc is_counter {inst} {
    return [string match {u_purge_counters.g_group*} [$inst getName]]
}

# Take a gate into the region when every register it reaches is a counter
array set ::counter_logic {}
proc feeds_counters_only {inst depth} {
    set key [$inst getId]
    if {[info exists ::counter_logic($key)]} { return $::counter_logic($key) }
    set ::counter_logic($key) 0
    set reached 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            set master [$load getMaster]
            if {[is_counter $load]} { incr reached; continue }
            if {[$master isBlock] || [$master isSequential] || $depth == 0} { return 0 }
            if {![feeds_counters_only $load [expr {$depth - 1}]]} { return 0 }
            incr reached
        }
    }
    set ::counter_logic($key) [expr {$reached > 0}]
    return $::counter_logic($key)
}

# Collect the counters and their gates
set members {}
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} continue
    if {[is_counter $inst] || ([regexp {^_[0-9]+_$} [$inst getName]] && [feeds_counters_only $inst 24])} {
        lappend members $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
if {![llength $members]} { error "counter region: no counter cells found" }

# Size the box to the column's width and to a fill of 40%, under the
# placement density, so that the counters keep room for repair
set east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lfu_port"} { set east [expr {max($east, [[$inst getBBox] xMax])}] }
}
set x0 [expr {$east + [ord::microns_to_dbu 1.0]}]
set x1 [$core xMax]
set fill 0.40
set height [expr {int(ceil($area / $fill / ($x1 - $x0) / $row_height)) * $row_height}]

# Stand the box under the free rows that the north channel keeps for the
# interface ECO's repeaters
set y1 [$core yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMax] > $x0 && [$box xMin] < $x1} { set y1 [expr {min($y1, [$box yMin])}] }
}
set y0 [expr {$y1 - $height}]

# Hold the counters in the box
set region [odb::dbRegion_create $block counters]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach inst $members { $region addInst $inst }
puts [format "counter region: %d cells, %.1f um2, box %.2f %.2f %.2f %.2f" [llength $members] \
    [expr {$area / double([ord::microns_to_dbu 1.0]) / [ord::microns_to_dbu 1.0]}] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
