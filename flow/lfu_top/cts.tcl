# After the clock tree

source [file join [file dirname [info script]] clock_levels.tcl]

# Tell whether a clock net is driven from the clk port through buffers and
# inverters alone. The pclk tree's leaves are left out, since an SRAM moved
# onto one would be clocked by pclk.
proc buffered_from_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set block [ord::get_db_block]

# Mark every net of the tree between the clock port and a register, and the
# leaf nets that clock registers directly
set register_nets {}
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {$net ne "NULL" && ![dict exists $register_nets [$net getName]]} {
        dict set register_nets [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![dict exists $leaf_nets [$leaf getName]] && [buffered_from_port $leaf]} {
        dict set leaf_nets [$leaf getName] [net_driver $leaf]
    }
}

# Remove the buffers of a branch that drives nothing any more
proc remove_dead_branch {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Read the constraints again, so that port budgets count from the mean
# arrival at the registers through the built tree
set ::clock_tree_built 1
source $::env(LFU_TOP_SDC)
set_propagated_clock [all_clocks]

# Estimate wires from the extraction rules from here on. The M5 values that
# built the tree read the registers' mean 26 ps later than extraction at the
# slow corner, and the partitions' pins 13 ps later.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

# Measure the macros once on a trial global route and keep, for each macro
# and corner, how far that reading lies from the placement's estimate. The
# placement's estimate reads long routed clock wires too fast, so it puts
# the register mean, seven levels deep, too early, and each partition's pin
# too early by the length of its branch. A partition whose leaf buffer stands
# beside the root buffer then reads up to 17 ps later against the mean than
# extraction gives. The trial's wires are taken back.
proc measure_wire_correction {} {
    set ::wire_correction {}
    set placed {}
    foreach inst [clocked_macros] {
        foreach corner {slow fast} {
            dict set placed [$inst getName] $corner [level_offset $inst $corner]
        }
    }
    begin_trial
    global_route -allow_congestion
    estimate_parasitics -global_routing
    measure_register_mean
    set correction {}
    foreach inst [clocked_macros] {
        foreach corner {slow fast} {
            set routed [level_offset $inst $corner]
            dict set correction [$inst getName] $corner [expr {$routed - [dict get $placed [$inst getName] $corner]}]
        }
    }
    puts "cts: on a trial global route"
    report_levels
    end_trial -undo
    estimate_parasitics -placement
    measure_register_mean
    set ::wire_correction $correction
}
start_levels cts 0

# Hang each SRAM clock pin on the register tree. The tree builder sometimes
# gives an SRAM a branch of its own, whose shorter shared path costs hold
# buffers on every SRAM input. Such a pin moves to the leaf, of the ten
# nearest that the port reaches through buffers alone, whose slow arrival
# lies nearest the register mean.
set srams [lmap inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set leaf [net_driver [$pin getNet]]
    if {$leaf eq ""} {
        error "cts: [$inst getName]/clk has no driver"
    }
    set branch [[$leaf findITerm A] getNet]
    if {[dict exists $register_nets [$branch getName]]} {
        continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    dict for {name driver} $leaf_nets {
        lassign [$driver getLocation] x y
        lappend near [list $name $driver [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set nearest ""
    foreach candidate [lrange [lsort -integer -index 2 $near] 0 9] {
        lassign $candidate name driver
        lassign [clock_arrival [$driver getName]/Y slow] early late
        set offset [expr {abs(($early + $late) / 2.0 - $::register_mean(slow))}]
        if {$nearest eq "" || $offset < $best} {
            set nearest $name
            set best $offset
        }
    }
    set old [$pin getNet]
    puts "cts: [$inst getName]/clk moved from a branch without registers ([$branch getName]) to $nearest"
    $pin disconnect
    $pin connect [$block findNet $nearest]
    remove_dead_branch $old
}
estimate_parasitics -placement

# Balance the partitions on the placement, corrected by a trial global route
measure_wire_correction
balance_partitions

# Repair setup and hold against the tree. Hold is repaired only at ends
# under the margin, since the repair otherwise pads ends that meet it too.
set held [hold_tree]
repair_timing_helper -hold_missed_only
detailed_placement
release_tree $held
check_placement -verbose
estimate_parasitics -placement

# Report the macros against the register mean on a trial global route
measure_wire_correction
report_worst_slack -max
report_worst_slack -min
