# Places of the top's units

read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set out [open $::env(PLACES_OUT) w]

# Unit of a register or clock gate, by its hierarchical name
proc register_unit {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} { return "" }
    set name [$inst getName]
    if {[regexp {g_group\\?\[([0-9]+)\\?\]} $name -> group]} { return "bank[expr {$group / 8}]" }
    foreach {pattern unit} {
        u_purge_counters.* flush u_fence_sequencer.* sequencer u_credit* credit_merge
        u_event_log.* event_log u_core_regs.* registers u_apb_regs.* registers
    } {
        if {[string match $pattern $name]} { return $unit }
    }
    return other
}

# Unit of a combinational cell: the one unit whose registers it reaches
array set memo {}
proc logic_unit {inst depth} {
    global memo
    set key [$inst getId]
    if {[info exists memo($key)]} { return $memo($key) }
    set memo($key) mixed
    set units {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
        if {[llength [[$iterm getNet] getBTerms]] > 0} { lappend units mixed }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getIoType] ne "INPUT"} { continue }
            set sink_inst [$sink getInst]
            set unit [register_unit $sink_inst]
            if {$unit eq "" && [[$sink_inst getMaster] isBlock]} {
                set unit [expr {[string match u_purge_counters.* [$sink_inst getName]] ? "flush" : "mixed"}]
            }
            if {$unit eq "" && $depth > 0} { set unit [logic_unit $sink_inst [expr {$depth - 1}]] }
            if {$unit eq ""} { set unit mixed }
            lappend units $unit
        }
    }
    set units [lsort -unique $units]
    set memo($key) [expr {[llength $units] == 1 ? [lindex $units 0] : "mixed"}]
    return $memo($key)
}

# Zone of a place: the strip under a partition, the east column or the north channel
set master [[ord::get_db] findMaster lfu_port]
set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lfu_port"} { lappend ports [list [$inst getName] [$inst getBBox]] }
}
proc zone {x y} {
    global ports
    set east 0
    foreach port $ports {
        lassign $port name box
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set east [expr {max($east, $x1)}]
        if {$x >= $x0 - 1.0 && $x < $x1 + 1.0} {
            return [expr {$y < [ord::dbu_to_microns [$box yMin]] ? "strip_$name" : "north"}]
        }
    }
    return [expr {$x >= $east ? "east" : "strip_west"}]
}

# Count and place each unit's registers and logic
set figures [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set unit [register_unit $inst]
    set kind registers
    if {$unit eq ""} {
        if {![regexp {^_[0-9]+_$} [$inst getName]]} { continue }
        set unit [logic_unit $inst 24]
        set kind logic
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set key "$unit $kind"
    dict lappend figures $key [list $x $y $area [zone $x $y]]
}

puts $out "# unit kind cells area_um2 x_p10 x_median x_p90 y_p10 y_p90 cells_by_zone"
foreach key [lsort [dict keys $figures]] {
    set cells [dict get $figures $key]
    set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
    set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
    set count [llength $cells]
    set area 0.0
    set zones [dict create]
    foreach cell $cells {
        set area [expr {$area + [lindex $cell 2]}]
        dict incr zones [lindex $cell 3]
    }
    set p10 [expr {int(0.1 * ($count - 1))}]
    set p50 [expr {int(0.5 * ($count - 1))}]
    set p90 [expr {int(0.9 * ($count - 1))}]
    set line [format "%-14s %-9s %6d %7.1f x %6.1f %6.1f %6.1f y %5.1f %5.1f" {*}$key $count $area \
        [lindex $xs $p10] [lindex $xs $p50] [lindex $xs $p90] [lindex $ys $p10] [lindex $ys $p90]]
    foreach zone [lsort [dict keys $zones]] { append line " $zone=[dict get $zones $zone]" }
    puts $out $line
}
close $out
puts "unit places: wrote $::env(PLACES_OUT)"
