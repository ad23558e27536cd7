# After the clock tree

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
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

# Check that each register file clock pin is clocked with the registers. The
# tree builder may give macros a tree of their own, clocked far ahead of the
# registers, which costs hold buffers on every register file input. A leaf
# under a branch of register file leaves alone is fine while its arrival
# stays within half the skew bound of the registers' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]] / [llength $registers]}]
set window [expr {[info exists ::env(REGFILE_CLOCK_WINDOW)] ? $::env(REGFILE_CLOCK_WINDOW) : 12.5}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set leaf [net_driver [[$inst findITerm $pin] getNet]]
        set branch [[$leaf findITerm A] getNet]
        set shared [expr {[dict exists $register_nets [$branch getName]] ? "with registers" : "of register file leaves"}]
        set offset [expr {[get_property [get_pins [$inst getName]/$pin] arrival_max_rise] - $mean}]
        puts [format "cts: %s/%s on %s under %s (%s), %+.1f ps from the registers' mean of %.1f ps" \
            [$inst getName] $pin [$leaf getName] [$branch getName] $shared $offset $mean]
        if {abs($offset) > $window} {
            error "cts: [$inst getName]/$pin is clocked [format %+.1f $offset] ps from the registers' mean, beyond $window ps"
        }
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
