# Register endpoint slack, slow corner

# Read the layout with its parasitics. SLACK_LIBS names the views of the
# macros and partitions.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
report_worst_slack -max

# Collect the setup slack at every flop's data pin
set slacks {}
set worst [dict create]
set endpoints {}
set counts [dict create]
set block [ord::get_db_block]
foreach pin [get_pins -hierarchical */D] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 end-2]]
    if {$inst eq "NULL"} {
        error "slack: no instance for $name"
    }
    # Skip gates whose fourth input is named D, such as AND4x1
    if {![[$inst getMaster] isSequential]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 1e20} continue
    lappend slacks $slack
    lappend endpoints $slack $name
    if {![regexp {^\\?([^./]+)\.} $name -> unit]} { set unit top }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
    dict incr counts $unit
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if {$count == 0} {
    error "slack: no register endpoint timed"
}

# Report the spread in ps
puts "slack: $count register endpoints"
foreach share {0 0.001 0.01 0.05 0.1 0.25 0.5} {
    puts [format "slack: %5.1f%% of endpoints at or below %.1f ps" [expr {100 * $share}] \
        [lindex $slacks [expr {int($share * ($count - 1))}]]]
}
foreach bound {100 150 200 300} {
    set below 0
    foreach slack $slacks { if {$slack < $bound} { incr below } }
    puts "slack: $below endpoints below $bound ps"
}

# Find the spare clusters' centres, where the layout has spares
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend boxes $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set centres [dict create]
dict for {cluster points} $boxes {
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    dict set centres $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Nearest cluster to a flop and its distance in um
proc nearest_cluster {name} {
    global block centres
    set inst [$block findInst [string range $name 0 end-2]]
    if {$inst eq "NULL"} {
        error "slack: no instance for $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        set distance [ord::dbu_to_microns [expr {round(abs($x - $cx) + abs($y - $cy))}]]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $cluster $distance] }
    }
    return $best
}

# Distance at which a spare still meets a slack: two M2 wires of that
# length, 1.22 ps/um plus 0.0026 ps/um2 each, and 20 ps of gate, all
# derated by 5% late, within the slack less 10 ps of repair margin
proc spare_reach {slack} {
    set budget [expr {($slack - 10.0) / 1.05 - 20.0}]
    if {$budget <= 0} { return 0.0 }
    return [expr {(-2.44 + sqrt(2.44 * 2.44 + 4 * 0.0052 * $budget)) / (2 * 0.0052)}]
}

# Report each unit's worst endpoint, worst first
foreach {unit entry} [lsort -stride 2 -index {1 0} -real [dict get $worst]] {
    lassign $entry slack name
    set line [format "slack: unit %-22s %4d endpoints, worst %6.1f ps at %s" $unit [dict get $counts $unit] $slack $name]
    if {[dict size $centres]} {
        lassign [nearest_cluster $name] cluster distance
        append line [format ", reach %.1f um, %s at %.1f um" [spare_reach $slack] $cluster $distance]
    }
    puts $line
}

# Count the endpoints whose nearest cluster lies beyond their reach
if {[dict size $centres] == 0} {
    puts "slack: no spare cells, reach not compared"
} else {
    set beyond {}
    foreach {slack name} $endpoints {
        lassign [nearest_cluster $name] cluster distance
        set reach [spare_reach $slack]
        if {$distance > $reach} { lappend beyond [list $slack $name $cluster $distance $reach] }
    }
    puts [format "slack: %d of %d endpoints (%.2f%%) lie beyond their reach from the nearest of %d clusters" \
        [llength $beyond] $count [expr {100.0 * [llength $beyond] / $count}] [dict size $centres]]
    foreach item [lsort -real -index 0 $beyond] {
        lassign $item slack name cluster distance reach
        puts [format "slack: beyond %6.1f ps, reach %.1f um, %s at %.1f um, %s" $slack $reach $cluster $distance $name]
    }
}
