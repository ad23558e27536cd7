# After the clock tree

# Follow a clock net up to the clock port. Return the number of inverters
# on the way, or -1 behind a clock gate or any other cell.
proc clock_path_inversions {net port} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $inversions
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
    return -1
}

set block [ord::get_db_block]
set clock_port clk

# List the leaf buffers of the register tree: they drive register clock
# pins, sit behind buffers alone and pass the clock upright
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    if {[clock_path_inversions $net $clock_port] == 0} {
        dict set leaves [$net getName] $driver
    }
}
if {![dict size $leaves]} {
    error "cts: no leaf buffer of the register tree found"
}

# List the nets from a leaf buffer's input up to the clock port
proc clock_feed_chain {net port} {
    set chain [list $net]
    while {[llength $chain] < 32} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $chain
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $chain
        }
        set net [[$driver findITerm A] getNet]
        lappend chain $net
    }
    return $chain
}

# Give each register file clock pin a leaf buffer of its own, like the
# nearest leaf buffer of the registers
set feeds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest ""
        set best 0
        dict for {name leaf} $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set name [string map {. _} [$inst getName]]_$pin
        set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_${name}]
        set net [odb::dbNet_create $block clknet_${name}]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setSourceType TIMING
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        lappend feeds [list [$inst getName]/$pin $buffer [clock_feed_chain [[$nearest findITerm A] getNet] $clock_port]]
    }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Find the registers' mean clock arrival
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]

# Feed each buffer from the level of the tree that clocks its pin nearest
# the registers' mean. Its load is a register file's clock pin alone, which
# weighs as much as a leaf's registers but sits at the far end of a longer
# wire, so the level of the leaf may clock it late.
set depth [tcl::mathfunc::max {*}[lmap feed $feeds {llength [lindex $feed 2]}]]
set arrivals {}
for {set level 0} {$level < $depth} {incr level} {
    foreach feed $feeds {
        lassign $feed pin buffer chain
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
    }
    estimate_parasitics -placement
    foreach feed $feeds {
        set pin [lindex $feed 0]
        dict set arrivals $pin $level [get_property [get_pins $pin] arrival_max_rise]
    }
}
foreach feed $feeds {
    lassign $feed pin buffer chain
    set choice 0
    dict for {level arrival} [dict get $arrivals $pin] {
        if {abs($arrival - $mean) < abs([dict get $arrivals $pin $choice] - $mean)} {
            set choice $level
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    set net [lindex $chain [expr {min($choice, [llength $chain] - 1)}]]
    $input connect $net
    puts [format "cts: %s on %s from %s, %.1f ps against the registers' mean of %.1f ps" \
        $pin [$buffer getName] [$net getName] [dict get $arrivals $pin $choice] $mean]
}
detailed_placement

# Read the constraints again, so that port budgets count from the mean
# arrival at the registers through the built tree
set ::clock_tree_built 1
source $::env(LFU_PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
