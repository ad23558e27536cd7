# Driver sizing before design repair

# Design repair after global placement buffers every net that breaks a slew
# or load limit, or meets it with little margin, also where the driver one
# size up would carry the net. Size each such driver up one step first, and
# keep the larger cell only where the net then keeps 20% of its limit in
# hand, so that repair leaves it alone. Repair had buffered nets with slews
# down to 200 ps against the 320 ps limit.
set presize_margin 0.2
estimate_parasitics -placement

# Read the checker's rows of pin, limit, value and slack
proc limit_rows {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance {*}$args
    set text [sta::redirect_string_end]
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
            lappend rows [list $pin $limit $value $slack]
        }
    }
    return $rows
}

# Worst share of its limit that a net keeps in hand
proc net_share {net} {
    set worst 1.0
    foreach row [limit_rows -net [get_full_name $net]] {
        lassign $row pin limit value slack
        if {$limit > 0} { set worst [expr {min($worst, $slack / $limit)}] }
    }
    return $worst
}

# List the cells of the same function and threshold voltage that are larger,
# smallest first, leaving out the cells that the flow bars
proc stronger_cells {libcell} {
    set suffix [lindex [split [get_name $libcell] _] end]
    set area [get_property $libcell area]
    set found {}
    foreach cell [sta::find_equiv_cells $libcell] {
        set name [get_name $cell]
        if {[lindex [split $name _] end] ne $suffix || [get_property $cell area] <= $area} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend found [list $name [get_property $cell area]] }
    }
    return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# Find the nets under the margin and their drivers
set rows [limit_rows -max_count 100000]
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0 && ![llength $rows]} {
    error "presize: $violations limit violations, but no row of the checker's report could be read"
}
set nets [dict create]
foreach row $rows {
    lassign $row pin limit value slack
    if {$limit <= 0 || $slack >= $presize_margin * $limit} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} { dict set nets [get_full_name $net] $driver }
}
puts "presize: [dict size $nets] nets keep less than [expr {round($presize_margin * 100)}]% of a slew or load limit"

# Size each driver up one step, and put the old cell back where the net
# still keeps less than the margin
set block [ord::get_db_block]
set sized 0
set left [dict create]
dict for {name driver} $nets {
    set net [get_nets $name]
    set inst [get_cells -of_objects $driver]
    set db_inst [$block findInst [get_full_name $inst]]
    if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
        dict incr left "block or fixed cell"
        continue
    }
    set libcell [get_lib_cells -of_objects $inst]
    set larger [lindex [stronger_cells $libcell] 0]
    if {$larger eq ""} {
        dict incr left "largest size"
        continue
    }
    replace_cell $inst $larger
    if {[net_share $net] < $presize_margin} {
        replace_cell $inst [get_name $libcell]
        dict incr left "one size not enough"
        continue
    }
    incr sized
}
puts "presize: $sized drivers sized up one step"
dict for {reason count} $left { puts "presize: $count nets left to repair ($reason)" }
