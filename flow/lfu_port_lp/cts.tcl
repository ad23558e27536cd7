# After the clock tree, low-power revision

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return the clock gate above a net through buffers and inverters, or an
# empty string
proc gate_above {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        return $driver
    }
    return ""
}

set block [ord::get_db_block]

# Mark every net of the tree between the clock port and a register
set register_nets {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    lappend registers [$inst getName]/CLK
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $register_nets [$net getName]]} {
        dict set register_nets [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Check that each register file clock pin is clocked with the registers.
# Each pin has a clock gate of its own, which the tree builder takes as a
# sink at the registers' arrival, so the pin comes one gate delay later. A
# pin beyond half the skew bound from the registers' mean has its gate moved
# one level up the tree, to the input of its leaf buffer, which takes a
# leaf buffer's delay back; a pin still beyond the bound stops the flow.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_mean {registers} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]] / [llength $registers]}]
}
proc pin_offset {pin mean} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
}
set mean [register_mean $registers]
set window [expr {[info exists ::env(REGFILE_CLOCK_WINDOW)] ? $::env(REGFILE_CLOCK_WINDOW) : 12.5}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set gate [gate_above [[$inst findITerm $pin] getNet]]
        if {$gate eq ""} {
            error "cts: [$inst getName]/$pin has no clock gate of its own"
        }
        set clock_pin [$gate findITerm CLK]
        set leaf [net_driver [$clock_pin getNet]]
        set branch [[$leaf findITerm A] getNet]
        set offset [pin_offset [$inst getName]/$pin $mean]
        puts [format "cts: %s/%s behind %s on %s, %+.1f ps from the registers' mean of %.1f ps" \
            [$inst getName] $pin [$gate getName] [$leaf getName] $offset $mean]
        if {abs($offset) > $window && $offset > 0} {
            $clock_pin disconnect
            $clock_pin connect $branch
            incr moved
            estimate_parasitics -placement
            set mean [register_mean $registers]
            set offset [pin_offset [$inst getName]/$pin $mean]
            puts [format "cts: %s moved to %s, %s/%s now %+.1f ps from the registers' mean of %.1f ps" \
                [$gate getName] [$branch getName] [$inst getName] $pin $offset $mean]
        }
        if {abs($offset) > $window} {
            error "cts: [$inst getName]/$pin is clocked [format %+.1f $offset] ps from the registers' mean, beyond $window ps"
        }
    }
}
puts "cts: $moved register file clock gates moved up one level"

# Read the constraints again, so that port budgets count from the mean
# arrival at the registers through the built tree
set ::clock_tree_built 1
source $::env(LFU_PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
