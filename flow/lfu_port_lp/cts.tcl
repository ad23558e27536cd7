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
# pin beyond half the skew bound from the registers' mean stops the flow.
# Moving such a gate one level up the tree, to its leaf buffer's input, was
# tried once with the bound at 5 ps: it took the pin from +9.1 to -34.4 ps,
# so it is no remedy.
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
        set offset [pin_offset [$inst getName]/$pin $mean]
        puts [format "cts: %s/%s behind %s on %s, %+.1f ps from the registers' mean of %.1f ps" \
            [$inst getName] $pin [$gate getName] [$leaf getName] $offset $mean]
        if {abs($offset) > $window} {
            error "cts: [$inst getName]/$pin is clocked [format %+.1f $offset] ps from the registers' mean, beyond $window ps"
        }
    }
}

# Match the base partition's clock insertion, so that the top's tree, which
# is balanced to the base's views, clocks these registers when it clocked
# the base's. A buffer ahead of the root makes up the shortfall: each
# candidate is tried in turn and the nearest kept.
if {[info exists ::env(REGISTER_MEAN_PS)]} {
    set target $::env(REGISTER_MEAN_PS)
    set mean [register_mean $registers]
    puts [format "cts: registers' mean %.1f ps, %+.1f ps from the base's %.1f ps" $mean [expr {$mean - $target}] $target]
    set roots {}
    foreach iterm [[$block findNet clk] getITerms] {
        lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {$target - $mean > 2.5} {
        set best ""
        foreach cell $::env(REGISTER_MEAN_BUFFERS) {
            set trial [insert_buffer -buffer_cell $cell -load_pins [lmap pin $roots {get_pins $pin}] \
                -buffer_name clock_match -net_name clock_match]
            estimate_parasitics -placement
            set offset [expr {[register_mean $registers] - $target}]
            puts [format "cts: %s ahead of the root, registers %+.1f ps from the base's" $cell $offset]
            remove_buffers $trial
            if {$best eq "" || abs($offset) < abs($best_offset)} {
                set best $cell
                set best_offset $offset
            }
        }
        if {abs($best_offset) > 5.0} {
            error "cts: no buffer brings the registers within 5 ps of the base's mean (best $best, [format %+.1f $best_offset] ps)"
        }
        insert_buffer -buffer_cell $best -load_pins [lmap pin $roots {get_pins $pin}] -buffer_name clock_match -net_name clock_match
        estimate_parasitics -placement
        puts [format "cts: %s kept ahead of the root, registers' mean %.1f ps" $best [register_mean $registers]]
    }
}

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
