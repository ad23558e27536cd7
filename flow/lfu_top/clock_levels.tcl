# Clock between the top and its partitions

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return the early and late arrival of a rising clock at a pin in one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "$::level_stage: no rising clk arrival at $pin in corner $corner"
    }
    return [list $early $late]
}

# Return the larger rising slew at a pin in one corner
proc clock_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        error "$::level_stage: no rising slew at $pin in corner $corner"
    }
    return $high
}

# Read a partition view's shortest and longest clock tree paths, as tables
# over the slew at its clock pin
proc view_tables {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set tables {}
    foreach type {min max} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)}]
        if {![regexp $pattern $text -> template values]} {
            error "$::level_stage: no ${type}_clock_tree_path in $lib"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([0-9.,]+)}]
        if {![regexp $pattern $text -> index]} {
            error "$::level_stage: no index for $template in $lib"
        }
        dict set tables $type [list [split $index ,] [split $values ,]]
    }
    return $tables
}

# Return the mean of a partition's clock tree delay at a slew, midway
# between its shortest and longest paths
proc view_delay {tables slew} {
    set sum 0.0
    foreach type {min max} {
        lassign [dict get $tables $type] index values
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 2} {incr i} {
            if {$slew < [lindex $index [expr {$i + 1}]]} {
                set at $i
                break
            }
        }
        lassign [lrange $index $at [expr {$at + 1}]] x0 x1
        lassign [lrange $values $at [expr {$at + 1}]] y0 y1
        set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return [expr {$sum / 2.0}]
}

# Set up the measure for a stage: its name for messages, whether the
# wires come from a global route, and the partition views
proc start_levels {stage routed} {
    set ::level_stage $stage
    set ::level_routed $routed
    set ::wire_correction {}
    set ::view_tables(slow) [view_tables $::env(PORT_SLOW_LIB)]
    set ::view_tables(fast) [view_tables $::env(PORT_FAST_LIB)]
    measure_register_mean
}

proc measure_register_mean {} {
    foreach corner {slow fast} {
        set ::register_mean($corner) [mean_clock_arrival clk $corner]
    }
}

# Return the SRAMs and partitions
proc clocked_macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne "lfu_port" && ![string match fakeram* $master]} continue
        set inst
    }
}

# Return how far a macro's registers lie from the top's register mean in
# one corner, in ps, with its wire correction. A partition's registers sit
# behind its pin by its own tree's delay.
proc level_offset {inst corner} {
    set name [$inst getName]
    lassign [clock_arrival $name/clk $corner] early late
    set inside 0.0
    if {[[$inst getMaster] getName] eq "lfu_port"} {
        set inside [view_delay $::view_tables($corner) [clock_slew $name/clk $corner]]
    }
    set offset [expr {($early + $late) / 2.0 + $inside - $::register_mean($corner)}]
    if {[dict exists $::wire_correction $name $corner]} {
        set offset [expr {$offset + [dict get $::wire_correction $name $corner]}]
    }
    return $offset
}

proc worst_offset {inst} {
    return [tcl::mathfunc::max [expr {abs([level_offset $inst slow])}] [expr {abs([level_offset $inst fast])}]]
}

proc report_levels {} {
    foreach corner {slow fast} {
        puts [format "%s: %s corner, register mean %.1f ps" $::level_stage $corner $::register_mean($corner)]
    }
    foreach inst [clocked_macros] {
        puts [format "%s: %-42s %+6.1f ps slow, %+6.1f ps fast from the register mean" $::level_stage \
            [$inst getName]/clk [level_offset $inst slow] [level_offset $inst fast]]
    }
}

# Edit the tree, then legalize and bring the wires up to date, on the
# stage's global route where it has one
proc edit_tree {script} {
    if {$::level_routed} {
        global_route -start_incremental
    }
    uplevel 1 $script
    detailed_placement
    if {$::level_routed} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Delay each partition's clock pin while its registers lie over 5 ps from
# the top's register mean at either corner. The tree builder balances the
# pin by its view's longest clock path, which can leave the partition's
# registers up to 30 ps early on average. Every delay cell is tried, and the
# one that lands nearest the mean is kept, but a new buffer only where it
# brings the worse corner at least 3 ps nearer, about the measure's own
# error. Weak buffers are left out because their slew at the pin adds delay
# inside.
set ::delay_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Give a delay buffer the cell that brings its partition nearest the mean,
# and return that partition's worst offset
proc best_delay_cell {inst buffer} {
    set best {}
    foreach cell $::delay_cells {
        edit_tree { $buffer swapMaster [[ord::get_db] findMaster $cell] }
        set score [worst_offset $inst]
        if {![llength $best] || $score < [lindex $best 1]} {
            set best [list $cell $score]
        }
    }
    edit_tree { $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]] }
    return [lindex $best 1]
}

proc balance_partition {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]

    # Resize the delay buffers in place
    foreach buffer [$block getInsts] {
        if {![string match ${name}_clock_delay* [$buffer getName]] || [worst_offset $inst] <= 5.0} {
            continue
        }
        set cell [[$buffer getMaster] getName]
        unset_dont_touch [get_cells [$buffer getName]]
        best_delay_cell $inst $buffer
        set_dont_touch [get_cells [$buffer getName]]
        if {[[$buffer getMaster] getName] ne $cell} {
            puts [format "%s: %s clock delay %s resized to %s, %+.1f ps slow, %+.1f ps fast" $::level_stage $name \
                [$buffer getName] [[$buffer getMaster] getName] [level_offset $inst slow] [level_offset $inst fast]]
        }
    }

    # Add buffers while the registers lie early
    for {set step 0} {$step < 3 && [worst_offset $inst] > 5.0 && [level_offset $inst slow] < 0.0} {incr step} {
        set before [worst_offset $inst]
        set box [[$inst findITerm clk] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
        edit_tree {
            set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [get_pins $name/clk] \
                -location [list $x $y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
            set buffer [$block findInst [get_full_name $buffer]]
        }
        if {[best_delay_cell $inst $buffer] > $before - 3.0} {
            edit_tree {
                set pin [$inst findITerm clk]
                set net [$pin getNet]
                set source [[$buffer findITerm A] getNet]
                $pin disconnect
                $pin connect $source
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            break
        }
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "%s: %s clock delayed by %s, %+.1f ps slow, %+.1f ps fast" $::level_stage $name \
            [[$buffer getMaster] getName] [level_offset $inst slow] [level_offset $inst fast]]
    }
}

proc balance_partitions {} {
    foreach inst [clocked_macros] {
        if {[[$inst getMaster] getName] eq "lfu_port"} {
            balance_partition $inst
        }
    }
}

# Hold the clock tree in place and return its cells. The repairs move
# clock buffers off sagging rails, which moved balanced macros by up to
# 5 ps.
proc hold_tree {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
                break
            }
        }
    }
    return $held
}

proc release_tree {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
