# Worst paths of a final layout

proc fail {message} {
    puts "paths: FAIL, $message"
    exit 1
}

# Check that every input is given and readable before reading any
foreach name {PATHS_CHECK PATHS_CORNER PATHS_TOP PATHS_NETLIST PATHS_LIBS PATHS_SDC PATHS_SPEF PATHS_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set check $::env(PATHS_CHECK)
set corner $::env(PATHS_CORNER)
set top $::env(PATHS_TOP)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
if {$check ni {setup hold}} {
    fail "PATHS_CHECK is '$check', not setup or hold"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
foreach path [concat $::env(PATHS_NETLIST) $::env(PATHS_LIBS) [list $::env(PATHS_SDC) $::env(PATHS_SPEF)]] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$top $check $corner: no file $path"
    }
}
puts "paths: $top, $check at the $corner corner"

# Read the design
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PATHS_NETLIST) {
    read_verilog $netlist
}
if {[catch {link_design $top} message] || ![llength [get_cells -quiet *]]} {
    fail "$top $check $corner: $top does not link: $message"
}
if {[catch {read_spef $::env(PATHS_SPEF)} message]} {
    fail "$top $check $corner: parasitics not read: $message"
}

# Hold scan enable low, as in functional operation
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# Read the constraints as they stand after the tree, in on-chip variation
# with its pessimism removed on shared clock paths. The parasitics are read
# again, since the port budgets ask for arrivals while the SDC is read.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PATHS_SDC)} message]} {
    fail "$top $check $corner: constraints not read: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

# Check that parasitics reached every driver with a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$top $check $corner: no parasitic annotation count"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "$top $check $corner: unannotated driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
    }
}
if {$missing > 0} {
    fail "$top $check $corner: $missing loaded drivers have no parasitics"
}

# Unit of a pin: its first level of hierarchy, or the level itself
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return $::top
}

# Kind of the cell that owns a pin: port, sram, block (a hardened
# partition), or cell
proc kind_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master]} {
        return sram
    }
    if {![string match *_ASAP7_* $master]} {
        return block
    }
    return cell
}

# Take a figure from a line of the path's report, in ps
proc report_figure {text label {occurrence 0}} {
    set values {}
    foreach line [split $text \n] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(\[v^\]\\s+)?$label" $line -> value]} {
            lappend values $value
        }
    }
    return [lindex $values $occurrence]
}

# Find the worst paths, one an endpoint, over every path group
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    fail "$top $check $corner: [llength $ends] constrained paths found, $count asked for"
}

set rows {}
set reports {}
set rank 0
foreach end $ends {
    incr rank
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    lappend reports $text

    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set start_name [get_full_name $first]
    set end_name [get_full_name $last]
    set start_kind [kind_of $first]
    set end_kind [kind_of $last]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]

    # Split the data path into the launch, cell arcs and wire arcs
    set launch_latency [report_figure $text {clock network delay}]
    set capture_latency [report_figure $text {clock network delay} 1]
    if {$start_kind eq "port"} {
        set launch [report_figure $text {input external delay}]
    } elseif {$launch_latency ne ""} {
        set launch [expr {[get_property [lindex $points 0] arrival] - $launch_latency}]
    } else {
        set launch ""
    }
    if {$launch eq "" || $capture_latency eq ""} {
        fail "$top $check $corner: path $rank to $end_name has no launch or capture clock line"
    }
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set hold_buffers 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set step [expr {$time - $previous}]
        set previous $time
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr cells
            set cell_delay [expr {$cell_delay + $step}]
            if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
                incr hold_buffers
            }
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
    }

    # Name what limits the path. A port's budget comes first, then an SRAM
    # or a partition at either end. A register path is limited by wire when
    # its wires take at least as long as its cells, else by its logic depth.
    # A hold path is short against the larger of the clock skew and the hold
    # time.
    set output_delay [report_figure $text {output external delay}]
    set library_time [report_figure $text "library $check time"]
    set skew [expr {$capture_latency - $launch_latency}]
    set buffers [expr {$hold_buffers ? ", $hold_buffers hold buffer[expr {$hold_buffers > 1 ? "s" : ""}]" : ""}]
    if {$start_kind eq "port"} {
        set limit [format "input budget %.0f ps%s" $launch $buffers]
    } elseif {$end_kind eq "port"} {
        if {$output_delay eq ""} {
            fail "$top $check $corner: path $rank to $end_name has no output delay line"
        }
        set limit [format "output budget %.0f ps" [expr {abs($output_delay)}]]
    } elseif {$start_kind eq "sram"} {
        set limit [format "SRAM clock to output %.1f ps" $launch]
    } elseif {$start_kind eq "block"} {
        set limit [format "partition clock to output %.1f ps (view)" $launch]
    } elseif {$end_kind in {sram block} && $library_time ne ""} {
        set what [expr {$end_kind eq "sram" ? "SRAM" : "partition"}]
        set limit [format "%s %s time %.1f ps" $what $check [expr {abs($library_time)}]]
    } elseif {$check eq "hold"} {
        if {$library_time eq ""} {
            fail "$top $check $corner: path $rank to $end_name has no hold time line"
        }
        set hop [expr {[get_property $last lib_pin_name] eq "SI" ? "scan hop, " : ""}]
        if {$skew >= abs($library_time)} {
            set limit [format "%sshort path against clock skew %.1f ps" $hop $skew]
        } else {
            set limit [format "%sshort path against hold time %.1f ps" $hop [expr {abs($library_time)}]]
        }
    } elseif {$wire_delay >= $cell_delay} {
        set limit [format "wire %.1f ps of %.1f ps" $wire_delay [expr {$wire_delay + $cell_delay}]]
    } else {
        set limit [format "logic depth %d cells, %.1f ps" $cells $cell_delay]
    }

    set unit [unit_of $end_name]
    if {$end_kind eq "port" || $unit eq $top} {
        set unit [unit_of $start_name]
    }
    set detail [format "launch %.1f ps, %d cells %.1f ps, wires %.1f ps, clock skew %+.1f ps" \
        $launch $cells $cell_delay $wire_delay $skew]
    lappend rows [list $rank $start_name $end_name $arrival $slack $unit $limit $detail]
    puts [format "paths: %s %d %+.1f ps, %s to %s, %s, %s" $check $rank $slack $start_name $end_name $unit $limit]
}

# Write the table, then each path in full
set file [open $::env(PATHS_REPORT) w]
puts $file "$top, worst $check paths at the $corner corner"
puts $file ""
puts $file [format "%-2s  %-44s  %-52s  %9s  %8s  %-18s  %s" # Start End Arrival Slack Unit Limit]
foreach row $rows {
    lassign $row rank start_name end_name arrival slack unit limit detail
    puts $file [format "%-2d  %-44s  %-52s  %9.1f  %+8.1f  %-18s  %s" $rank $start_name $end_name $arrival $slack $unit $limit]
}
puts $file ""
foreach row $rows {
    lassign $row rank start_name end_name arrival slack unit limit detail
    puts $file "$rank: $detail"
}
foreach text $reports {
    puts $file ""
    puts $file $text
}
close $file
puts "paths: PASS $top $check $corner, table in $::env(PATHS_REPORT)"
