# Hold repair on the routed top

# Read both corners and the routed layout
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and read them into each corner
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(HOLD_RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 X
extract_wires $::env(HOLD_SPEF)

# Read the constraints on the extracted wires, since the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# List the register and macro pins whose hold slack at either corner lies
# under 5 ps, the most by which flat timing across both levels read hold
# below the top's own timing on its partition views
set margin 5.0
proc short_ends {margin} {
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}
set ends [short_ends $margin]
puts "hold: [dict size $ends] ends under $margin ps"
dict for {pin slack} $ends {
    puts [format "hold: %s %.1f ps" $pin $slack]
}

# Keep the layout as it stands when nothing is short
if {[dict size $ends]} {
    # Put one delay buffer before each short end, beside its pin. Fill comes
    # out first, so that the buffers find free sites, and goes back after.
    global_route -start_incremental
    set buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
    set added {}
    set rerouted {}
    dict for {pin slack} $ends {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lappend rerouted [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set inst [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name hold_eco \
            -net_name hold_eco -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        lappend added $inst
        lappend rerouted [$iterm getNet]
    }
    remove_fillers
    detailed_placement
    check_placement -verbose
    filler_placement $::env(HOLD_FILL_CELLS)

    # Route the touched nets anew, then in detail
    foreach net [lsort -unique $rerouted] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $::env(HOLD_DRC_REPORT) -droute_end_iter 64 -verbose 1 \
        -or_seed 1 -bottom_routing_layer M2 -top_routing_layer M7
    puts "hold: [llength $added] buffers added, [llength [lsort -unique $rerouted]] nets routed again"

    # Time the repaired layout and fail on any end still short of zero
    extract_wires $::env(HOLD_SPEF)
    set left [short_ends 0.0]
    dict for {pin slack} $left {
        puts [format "hold: still short %s %.1f ps" $pin $slack]
    }
    if {[dict size $left]} {
        error "hold: [dict size $left] ends still miss hold"
    }
} else {
    set fd [open $::env(HOLD_DRC_REPORT) w]
    close $fd
}
foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "hold: %s corner worst hold slack %.1f ps" $corner [get_property $path slack]]
}
write_db $::env(HOLD_OUT_ODB)
