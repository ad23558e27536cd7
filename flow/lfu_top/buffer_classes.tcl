# Added cells and repair buffers by class

# Read the layout. A route is traced from its first driver that is not a
# buffer, through the buffers, to every sink that is not one, and takes its
# class from the registers, memories and pins that the logic on both ends
# reaches.
read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(CLASS_OUT) w]
set high_fanout [expr {[info exists ::env(CLASS_HIGH_FANOUT)] ? $::env(CLASS_HIGH_FANOUT) : 32}]

# Kinds of added cells, by the names that the flow gives them
proc kind_of {name} {
    foreach {pattern kind} {
        {^(input|output)[0-9]+$}                  port
        {^(load_slew|max_length|max_cap|split)[0-9]+$} load_slew
        {^(rebuffer|split)[0-9]+$}                repair
        {^remap[0-9]+$}                           rebuilt
        {^hold[0-9]+$}                            hold
        {^clkbuf_|^clkload|^cts_}                 clock
        {^scan_en_(trunk|leaf)_}                  scan_enable
        {^scan_(in|out)_[0-9]+_buffer$}           port
        {^spare_}                                 spare
    } {
        if {[regexp $pattern $name]} { return $kind }
    }
    return ""
}

# Buffers that a net is traced through, with the inverters that timing
# repair puts in pairs
proc is_buffer {inst} {
    set kind [kind_of [$inst getName]]
    if {$kind ni {port load_slew repair hold}} { return 0 }
    set master [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $master] || ($kind eq "repair" && [string match {INV*} $master])}]
}

proc signal_iterms {inst dir} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} { continue }
        if {[$iterm getIoType] eq $dir && [$iterm getNet] ne "NULL"} { lappend result $iterm }
    }
    return $result
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [list iterm $iterm] }
    }
    return {}
}

# Tag of a register, macro or pin, by the unit and the signal it belongs to
proc tag_of_inst {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match u_port* $name]} { return "" }
        return RAM
    }
    if {![$master isSequential]} { return "" }
    foreach {pattern tag} {
        {g_counter.*\.(count|stored_once)}       COUNT
        {u_purge_counters\.hit_}                 HIT
        {u_purge_counters\.}                     FLUSH
        {u_fence_sequencer\.}                    SEQ
        {u_credit}                               CREDIT
        {u_event_log\.}                          LOG
        {u_(core|apb)_regs\.|u_(core|apb)_reset} REGS
    } {
        if {[regexp $pattern $name]} { return $tag }
    }
    return OTHER
}

proc tag_of_pin {inst mterm_name} {
    set name [$inst getName]
    if {![string match u_port* $name]} { return "" }
    foreach {pattern tag} {
        {^pcnt_}                      EVENT
        {^(ing_|crd_)}                PORT_DATA
        {^(fence_|link)}              PORT_FENCE
        {^sch_}                       PORT_SCH
        {^scan_}                      SCAN
    } {
        if {[regexp $pattern $mterm_name]} { return $tag }
    }
    return PORT_OTHER
}

proc tag_of_port {name} {
    foreach {pattern tag} {
        {^(ing|crd)[0-9]}   IO_DATA
        {^sch[0-9]}         IO_SCH
        {^link_up}          IO_LINK
        {^(apb_|p)}         IO_APB
        {^scan_}            SCAN
    } {
        if {[regexp $pattern $name]} { return $tag }
    }
    return IO_OTHER
}

# Registers, macros and pins that a net's logic reaches, backward or forward,
# through combinational cells, up to a depth
array set cone_memo {}
proc cone {net dir depth} {
    global cone_memo
    set key "[$net getId],$dir"
    if {[info exists cone_memo($key)]} { return $cone_memo($key) }
    if {$depth <= 0} { return {} }
    set cone_memo($key) {}
    set tags {}
    if {$dir eq "back"} {
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "port"} {
            lappend tags [tag_of_port [lindex $driver 1]]
        } elseif {[llength $driver]} {
            set iterm [lindex $driver 1]
            set inst [$iterm getInst]
            set tag [tag_of_inst $inst]
            set pin_tag [tag_of_pin $inst [[$iterm getMTerm] getName]]
            if {$pin_tag ne ""} {
                lappend tags $pin_tag
            } elseif {$tag ne ""} {
                lappend tags $tag
            } else {
                foreach input [signal_iterms $inst INPUT] {
                    lappend tags {*}[cone [$input getNet] back [expr {$depth - 1}]]
                }
            }
        }
    } else {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend tags [tag_of_port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            set pin_tag [tag_of_pin $inst [[$iterm getMTerm] getName]]
            set tag [tag_of_inst $inst]
            if {$pin_tag ne ""} {
                lappend tags $pin_tag
            } elseif {$tag ne ""} {
                lappend tags $tag
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend tags GATE
            } else {
                foreach output [signal_iterms $inst OUTPUT] {
                    lappend tags {*}[cone [$output getNet] fwd [expr {$depth - 1}]]
                }
            }
        }
    }
    set tags [lsort -unique $tags]
    set cone_memo($key) $tags
    return $tags
}

# Buffers whose loads, through more buffers, are only scan inputs and scan
# outputs: the shift path between two scan flops
array set shift_memo {}
proc shift_only {inst} {
    global shift_memo
    set key [$inst getId]
    if {[info exists shift_memo($key)]} { return $shift_memo($key) }
    set result 1
    foreach output [signal_iterms $inst OUTPUT] {
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} { set result 0 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set sink [$iterm getInst]
            if {[is_buffer $sink]} {
                if {![shift_only $sink]} { set result 0 }
            } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                set result 0
            }
        }
    }
    set shift_memo($key) $result
    return $result
}

# Class of a buffered net from the tags of both ends
proc class_of {tags} {
    if {"EVENT" in $tags} { return purge_events }
    if {("FLUSH" in $tags || "RAM" in $tags) && "COUNT" in $tags} { return flush_capture }
    if {"COUNT" in $tags || "HIT" in $tags} { return counter_read_write }
    if {"FLUSH" in $tags} { return flush_capture }
    if {"IO_DATA" in $tags || "PORT_DATA" in $tags} { return ingress_credit }
    if {"SEQ" in $tags || "CREDIT" in $tags || "PORT_FENCE" in $tags} { return sequencer_credit_merge }
    if {"IO_SCH" in $tags || "PORT_SCH" in $tags} { return scheduler_bus }
    if {"REGS" in $tags || "LOG" in $tags || "IO_APB" in $tags} { return apb_log_registers }
    return other
}

proc point_of {obj kind} {
    global dbu
    if {$kind eq "iterm"} {
        set inst [$obj getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$obj getBBox]
        } else {
            set box [$inst getBBox]
        }
    } else {
        set box [$obj getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc routed_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double($dbu)}]
}

# Trace each buffer to its first driver that is not a buffer
set kinds [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    set kind [kind_of [$inst getName]]
    if {$kind eq ""} { continue }
    dict incr kinds $kind
    if {![is_buffer $inst]} { continue }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    while {1} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "iterm" || ![is_buffer [[lindex $driver 1] getInst]]} { break }
        set net [[lindex [signal_iterms [[lindex $driver 1] getInst] INPUT] 0] getNet]
    }
    dict set roots [$net getName] $net
}

# Repeaters that each route needs at the slow corner, from its length, its
# pins' load and its driver. Each driver reaches a length of M4 and a load
# of flop inputs within the 320 ps slew limit (the route and load reach
# runs): a flop of the netlist once upsized, as SDFHx2, 150 um or 33.6 fF, a
# gate once upsized about as far as a BUFx2, 175 um or 33.6 fF, a BUFx3 or a
# partition's output 200 um or 50.4 fF, a BUFx4 or larger and a port's
# driving cell 225 um or 84 fF. A route whose length and load, as shares of
# its driver's reach, add to no more than 1 needs no repeater. Else it needs
# the BUFx4f stages that the same shares of a BUFx4f's reach come to, less
# the driver's own, and at least one. Needs Liberty.
set floor_enabled [info exists ::env(CLASS_LIBS)]
if {$floor_enabled} {
    foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
    set reach_um [expr {[info exists ::env(CLASS_REACH_UM)] ? $::env(CLASS_REACH_UM) : 225.0}]
    set reach_ff [expr {[info exists ::env(CLASS_REACH_FF)] ? $::env(CLASS_REACH_FF) : 84.0}]
    set wire_ff_um [expr {[info exists ::env(CLASS_WIRE_FF_UM)] ? $::env(CLASS_WIRE_FF_UM) : 0.19}]
}
array set pin_cap {}
proc pin_capacitance {iterm} {
    global pin_cap
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_cap($key)]} {
        set lib_pins [get_lib_pins -quiet */$key]
        set pin_cap($key) [expr {[llength $lib_pins] ? [get_property [lindex $lib_pins 0] capacitance] : 0.0}]
    }
    return $pin_cap($key)
}
proc driver_reach {driver} {
    if {[lindex $driver 0] ne "iterm"} { return {225.0 84.0} }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {$master eq "lfu_port" ? {200.0 50.4} : {175.0 33.6}}]
    }
    if {[regexp {^(SDF|DFF)} $master]} { return {150.0 33.6} }
    if {[regexp {^BUFx3_} $master]} { return {200.0 50.4} }
    if {[regexp {^BUFx([4-9]|1[0-9]|2[0-9])} $master]} { return {225.0 84.0} }
    return {175.0 33.6}
}

proc needed_repeaters {length load driver} {
    global reach_um reach_ff
    lassign [driver_reach $driver] driver_um driver_ff
    if {$length / $driver_um + $load / $driver_ff <= 1.0} { return 0 }
    return [expr {max(1, int(ceil($length / $reach_um + $load / $reach_ff)) - 1)}]
}

# With the floor, every route counts, buffered or not; clock nets aside
if {$floor_enabled} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} { continue }
        set driver [net_driver $net]
        if {[llength $driver] == 0} { continue }
        if {[lindex $driver 0] eq "port"} {
            if {[lindex $driver 1] in {clk pclk}} { continue }
        } else {
            set inst [[lindex $driver 1] getInst]
            if {[is_buffer $inst] || [kind_of [$inst getName]] in {clock spare} || [string match ICG* [[$inst getMaster] getName]]} { continue }
        }
        dict set roots [$net getName] $net
    }
}

puts $out "# Added cells by kind (names given by the flow)"
foreach kind {port load_slew repair hold clock scan_enable rebuilt} {
    puts $out [format "kind %-12s %6d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $out [format "# spare cells (named spare_, gates and ties), apart from the kinds above: %d" \
    [expr {[dict exists $kinds spare] ? [dict get $kinds spare] : 0}]]

# Walk each buffered net to its sinks
set classes [dict create]
set tree_lines {}
dict for {root_name root} $roots {
    set counts [dict create port 0 load_slew 0 repair 0 hold 0]
    set shift [dict create port 0 load_slew 0 repair 0 hold 0]
    set load 0.0
    set sinks 0
    set routed 0.0
    set points {}
    set driver [net_driver $root]
    if {[lindex $driver 0] eq "port"} {
        lappend points [point_of [$block findBTerm [lindex $driver 1]] bterm]
    } elseif {[llength $driver]} {
        lappend points [point_of [lindex $driver 1] iterm]
    }
    set tags [cone $root back 12]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set routed [expr {$routed + [routed_length $net]}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr sinks
                lappend points [point_of $bterm bterm]
                lappend tags [tag_of_port [$bterm getName]]
                set load [expr {$load + 5.0}]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                if {[shift_only $inst]} {
                    dict incr shift [kind_of [$inst getName]]
                } else {
                    dict incr counts [kind_of [$inst getName]]
                }
                lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
                continue
            }
            incr sinks
            lappend points [point_of $iterm iterm]
            if {$floor_enabled} { set load [expr {$load + [pin_capacitance $iterm]}] }
        }
    }
    if {$sinks == 0} { continue }
    # Tags of the sinks' cones
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
                continue
            }
            set pin_tag [tag_of_pin $inst [[$iterm getMTerm] getName]]
            set tag [tag_of_inst $inst]
            if {$pin_tag ne ""} {
                lappend tags $pin_tag
            } elseif {$tag ne ""} {
                lappend tags $tag
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend tags GATE
            } else {
                foreach output [signal_iterms $inst OUTPUT] {
                    lappend tags {*}[cone [$output getNet] fwd 12]
                }
            }
        }
    }
    set tags [lsort -unique $tags]
    set class [class_of $tags]
    if {[regexp {^scan_en} $root_name] || ([lindex $driver 0] eq "iterm" && [regexp {^scan_en_} [[[lindex $driver 1] getInst] getName]])} {
        set class scan_enable
    } elseif {$sinks >= $high_fanout} {
        set class "high_fanout:$class"
    }
    foreach key {load_slew repair hold port} {
        dict set classes scan_shift $key [expr {([dict exists $classes scan_shift $key] ? [dict get $classes scan_shift $key] : 0) + [dict get $shift $key]}]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set total [expr {[dict get $counts load_slew] + [dict get $counts repair]}]
    set floor 0
    set reach 0.0
    if {$floor_enabled} {
        lassign [lindex $points 0] x0 y0
        foreach point [lrange $points 1 end] {
            set reach [expr {max($reach, abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0))}]
        }
        set wire [expr {$routed > 0 ? $routed : $hpwl}]
        set floor [needed_repeaters $reach $load $driver]
    }
    dict set classes $class floor [expr {([dict exists $classes $class floor] ? [dict get $classes $class floor] : 0) + $floor}]
    if {$total > 0} {
        dict set classes $class buffered [expr {([dict exists $classes $class buffered] ? [dict get $classes $class buffered] : 0) + 1}]
    }
    foreach key {nets load_slew repair hold port} value [list 1 [dict get $counts load_slew] [dict get $counts repair] [dict get $counts hold] [dict get $counts port]] {
        dict set classes $class $key [expr {([dict exists $classes $class $key] ? [dict get $classes $class $key] : 0) + $value}]
    }
    foreach key {hpwl routed} value [list $hpwl $routed] {
        dict set classes $class $key [expr {([dict exists $classes $class $key] ? [dict get $classes $class $key] : 0.0) + $value}]
    }
    if {$hpwl > [expr {[dict exists $classes $class longest] ? [dict get $classes $class longest] : 0.0}]} {
        dict set classes $class longest $hpwl
    }
    if {$total == 0 && $floor == 0 && [dict get $counts hold] == 0 && [dict get $counts port] == 0} { continue }
    lappend tree_lines [format "net %s class %s floor %d sinks %d load_slew %d repair %d hold %d port %d hpwl %.1f routed %.1f x %.1f %.1f y %.1f %.1f tags %s" \
        $root_name $class $floor $sinks [dict get $counts load_slew] [dict get $counts repair] [dict get $counts hold] [dict get $counts port] \
        $hpwl $routed [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] [join $tags ,]]
}

puts $out "# Routes by class: routes, routes with buffers, load and slew buffers, timing repair buffers, the"
puts $out "# repeaters that length and load need (floor, with Liberty only), hold and port buffers on them,"
puts $out "# half-perimeter (sum and longest) and routed length (sum) in um"
foreach class [lsort [dict keys $classes]] {
    set figures {}
    foreach key {nets buffered load_slew repair floor hold port hpwl longest routed} {
        dict set figures $key [expr {[dict exists $classes $class $key] ? [dict get $classes $class $key] : 0}]
    }
    puts $out [format "class %-40s nets %5d buffered %5d load_slew %5d repair %5d floor %5d hold %4d port %4d hpwl %9.1f longest %6.1f routed %9.1f" \
        $class {*}[dict values $figures]]
}
# Nets whose global route crosses each overflowing gcell edge, by class. The
# edges come from the global route's verdict (lines "grt: horizontal edge
# (x0, y0) (x1, y1), capacity C, usage U") and the routes from its guides.
if {[info exists ::env(CLASS_GUIDES)]} {
    set edges {}
    set file [open $::env(CLASS_EDGES)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {grt: (horizontal|vertical) edge \(([0-9.]+), ([0-9.]+)\) \(([0-9.]+), ([0-9.]+)\)} $line -> direction x0 y0 x1 y1]} {
            lappend edges [list $direction $x0 $y0 $x1 $y1]
        }
    }
    close $file
    if {[llength $edges] == 0} {
        puts $out "# no overflowing edge in $::env(CLASS_EDGES)"
    }
    set crossing [dict create]
    set file [open $::env(CLASS_GUIDES)]
    set net_name ""
    while {[gets $file line] >= 0} {
        if {$line eq "("} { continue }
        if {$line eq ")"} { set net_name ""; continue }
        if {$net_name eq ""} { set net_name $line; continue }
        lassign $line gx0 gy0 gx1 gy1 layer
        set horizontal [expr {$layer in {M2 M4 M6}}]
        foreach edge $edges {
            lassign $edge direction x0 y0 x1 y1
            set bx0 [expr {round($x0 * $dbu)}]
            set by0 [expr {round($y0 * $dbu)}]
            set bx1 [expr {round($x1 * $dbu)}]
            set by1 [expr {round($y1 * $dbu)}]
            if {$direction eq "horizontal" && $horizontal && $gx0 < $bx1 && $gx1 > $bx1 && $gy0 < $by1 && $gy1 > $by0} {
                dict set crossing $edge $net_name 1
            } elseif {$direction eq "vertical" && !$horizontal && $gy0 < $by1 && $gy1 > $by1 && $gx0 < $bx1 && $gx1 > $bx0} {
                dict set crossing $edge $net_name 1
            }
        }
    }
    close $file
    set totals [dict create]
    foreach edge $edges {
        set names [expr {[dict exists $crossing $edge] ? [dict keys [dict get $crossing $edge]] : {}}]
        set by_class [dict create]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { continue }
            set root $net
            while {1} {
                set driver [net_driver $root]
                if {[lindex $driver 0] ne "iterm" || ![is_buffer [[lindex $driver 1] getInst]]} { break }
                set root [[lindex [signal_iterms [[lindex $driver 1] getInst] INPUT] 0] getNet]
            }
            if {[regexp {^scan_en} [$root getName]]} {
                set class scan_enable
            } else {
                set class [class_of [lsort -unique [concat [cone $root back 12] [cone $root fwd 12]]]]
            }
            dict incr by_class $class
            dict incr totals $class
        }
        set line [format "edge %s %.2f %.2f %.2f %.2f nets %d:" {*}$edge [llength $names]]
        dict for {class count} $by_class { append line " $class=$count" }
        puts $out $line
    }
    set line "edges all:"
    dict for {class count} $totals { append line " $class=$count" }
    puts $out $line
}

if {[info exists ::env(CLASS_TREES)]} {
    foreach line $tree_lines { puts $out $line }
}
close $out
puts "buffer classes: wrote $::env(CLASS_OUT)"
