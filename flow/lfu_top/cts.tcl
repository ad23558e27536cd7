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

# Return the early and late arrival of a rising clock at a pin in one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at $pin in corner $corner"
    }
    return [list $early $late]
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
            error "cts: no ${type}_clock_tree_path in $lib"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([0-9.,]+)}]
        if {![regexp $pattern $text -> index]} {
            error "cts: no index for $template in $lib"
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

# Return the larger rising slew at a pin in one corner
proc clock_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        error "cts: no rising slew at $pin in corner $corner"
    }
    return $high
}

# Tell whether a clock net is driven from a port through buffers and
# inverters alone
proc buffered_from_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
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

# Return how far a macro's registers lie from the top's register mean in
# one corner, in ps. A partition's registers sit behind its pin by its own
# tree's delay.
proc level_offset {inst corner} {
    global register_mean view_tables
    set pin [$inst getName]/clk
    lassign [clock_arrival $pin $corner] early late
    set inside 0.0
    if {[[$inst getMaster] getName] eq "lfu_port"} {
        set inside [view_delay $view_tables($corner) [clock_slew $pin $corner]]
    }
    return [expr {($early + $late) / 2.0 + $inside - $register_mean($corner)}]
}

proc report_levels {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne "lfu_port" && ![string match fakeram* $master]} {
            continue
        }
        puts [format "cts: %-42s %+6.1f ps slow, %+6.1f ps fast from the register mean" \
            [$inst getName]/clk [level_offset $inst slow] [level_offset $inst fast]]
    }
}

proc worst_offset {inst} {
    return [tcl::mathfunc::max [expr {abs([level_offset $inst slow])}] [expr {abs([level_offset $inst fast])}]]
}

foreach corner {slow fast} {
    set ::register_mean($corner) [mean_clock_arrival clk $corner]
    puts [format "cts: %s corner, register mean %.1f ps" $corner $::register_mean($corner)]
}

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

# Report the SRAMs and partitions against the register mean
set ::view_tables(slow) [view_tables $::env(PORT_SLOW_LIB)]
set ::view_tables(fast) [view_tables $::env(PORT_FAST_LIB)]
report_levels

# Delay each partition's clock pin while its registers lie over 5 ps from
# the top's register mean at either corner. The tree builder balances the
# pin by its view's longest clock path, which can leave the partition's
# registers up to 30 ps early on average. Each step adds the buffer whose
# delay lands nearest the mean, and is kept from later repairs. Weak
# buffers are left out because their slew at the pin adds delay inside.
set delay_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfu_port"} {
        continue
    }
    set name [$inst getName]
    for {set step 0} {$step < 3 && [worst_offset $inst] > 5.0 && [level_offset $inst slow] < 0.0} {incr step} {
        set before [worst_offset $inst]
        set box [[$inst findITerm clk] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name/clk] \
            -location [list $x $y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        set buffer [$block findInst [get_full_name $buffer]]
        set best {}
        foreach cell $delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set score [worst_offset $inst]
            if {![llength $best] || $score < [lindex $best 1]} {
                set best [list $cell $score]
            }
        }
        if {[lindex $best 1] >= $before} {
            set pin [$inst findITerm clk]
            set net [$pin getNet]
            set source [[$buffer findITerm A] getNet]
            $pin disconnect
            $pin connect $source
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        estimate_parasitics -placement
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "cts: %s clock delayed by %s, %+.1f ps slow, %+.1f ps fast" $name [lindex $best 0] \
            [level_offset $inst slow] [level_offset $inst fast]]
    }
}

# Repair setup and hold against the tree. Hold is repaired only at ends
# under the margin, since the repair otherwise pads ends that meet it too.
repair_timing_helper -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
    set ::register_mean($corner) [mean_clock_arrival clk $corner]
}
report_levels
report_worst_slack -max
report_worst_slack -min
