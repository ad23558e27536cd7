# Derate of a partition model's arcs in a top's timing

proc fail {message} {
    puts "arc-derate: FAIL, $message"
    exit 1
}

# Check that every input is given and readable
foreach name {ARC_LABEL ARC_LIBS ARC_NETLIST ARC_SPEF ARC_SDC ARC_INSTANCE ARC_OUTPUT ARC_INPUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set label $::env(ARC_LABEL)
foreach path [concat $::env(ARC_LIBS) [list $::env(ARC_NETLIST) $::env(ARC_SPEF) $::env(ARC_SDC)]] {
    if {![file isfile $path]} {
        fail "$label: no file $path"
    }
}

# Read the top with its partitions as their models, as sign-off does. A
# timer that links only over a technology reads the abstracts first.
if {[info exists ::env(ARC_LEFS)]} {
    foreach lef $::env(ARC_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design lfu_top
read_spef $::env(ARC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARC_SPEF)

# Report in ps, whatever time unit the timer shows
set scale [sta::time_sta_ui 1e-12]

set instance $::env(ARC_INSTANCE)
set clock_pin [get_pins $instance/clk]
set output_pin [get_pins $instance/$::env(ARC_OUTPUT)]
set input_pin [get_pins $instance/$::env(ARC_INPUT)]

# Clock to output arc: the later edge at the output less the clock's rise at
# the model's clock pin
proc arc {} {
    global clock_pin output_pin
    set clock [get_property $clock_pin arrival_max_rise]
    set data [tcl::mathfunc::max [get_property $output_pin arrival_max_rise] [get_property $output_pin arrival_max_fall]]
    return [expr {($data - $clock) / $::scale}]
}

# Setup check of the model's input, as the path report gives it
proc check {} {
    global input_pin label
    if {[llength [info commands sta::redirect_string_begin]]} {
        sta::redirect_string_begin
        report_checks -to $input_pin -path_delay max -digits 5
        set text [sta::redirect_string_end]
    } else {
        with_output_to_variable text {
            report_checks -to $input_pin -path_delay max -digits 5
        }
    }
    if {![regexp {(-?[\d.]+)\s+-?[\d.]+\s+library setup time} $text -> value]} {
        fail "$label: no library setup time in the report of [get_full_name $input_pin]"
    }
    return [expr {$value / $::scale}]
}

set derated_arc [arc]
set derated_check [check]
if {[llength [info commands unset_timing_derate]]} {
    unset_timing_derate
} else {
    reset_timing_derate
}
set plain_arc [arc]
set plain_check [check]
puts [format "arc-derate: %s, %s clk to %s %.2f ps with the derates, %.2f ps without, ratio %.4f" \
    $label $instance $::env(ARC_OUTPUT) $derated_arc $plain_arc [expr {$derated_arc / $plain_arc}]]
puts [format "arc-derate: %s, %s setup check of %s %.2f ps with the derates, %.2f ps without" \
    $label $instance $::env(ARC_INPUT) $derated_check $plain_check]
