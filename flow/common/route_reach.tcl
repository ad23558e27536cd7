# Reach of one driver: the slew and delay at a flop at the end of a plain
# wire, at the slow corner, for each driver and length. The longest length
# within the slew limit is the spacing of repeaters that slew alone needs.

set platform $::env(FLOW_HOME)/platforms/asap7
set layer [expr {[info exists ::env(REACH_LAYER)] ? $::env(REACH_LAYER) : "M4"}]
set drivers [expr {[info exists ::env(REACH_DRIVERS)] ? $::env(REACH_DRIVERS) : "BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R"}]
set limit_ps [expr {[info exists ::env(REACH_SLEW_LIMIT)] ? $::env(REACH_SLEW_LIMIT) : 320}]
set work [expr {[info exists ::env(REACH_WORK)] ? $::env(REACH_WORK) : "/tmp/route_reach"}]
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}

# One driver, a wire of the given length and one flop at its end
proc reach {driver length} {
    global layer work
    set name "reach_[string map {_ {}} $driver]_$length"
    set file [open $work/$name.v w]
    puts $file "module $name (input clk, input d, output q);"
    puts $file "  wire n;"
    if {[string match *DFF* $driver] || [string match SDF* $driver]} {
        puts $file "  $driver r (.CLK(clk), .D(d), [expr {[string match SDF* $driver] ? {.SE(1'b0), .SI(1'b0), } : {}}].QN(n));"
    } else {
        puts $file "  $driver r (.A(d), .Y(n));"
    }
    puts $file "  DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(n), .QN(q));"
    puts $file "endmodule"
    close $file
    read_verilog $work/$name.v
    link_design $name
    initialize_floorplan -die_area "0 0 [expr {$length + 10}] 10" \
        -core_area "0 0 [expr {$length + 10}] 10" -site asap7sc7p5t
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set block [ord::get_db_block]
    place_pin -pin_name d -layer M4 -location {0 5} -pin_size {0.05 0.05}
    place_pin -pin_name clk -layer M4 -location {0 2} -pin_size {0.05 0.05}
    place_pin -pin_name q -layer M4 -location {0 8} -pin_size {0.05 0.05}
    set r [$block findInst r]
    $r setLocation 0 [ord::microns_to_dbu 4.32]
    $r setPlacementStatus PLACED
    set sink [$block findInst sink]
    $sink setLocation [ord::microns_to_dbu $length] [ord::microns_to_dbu 4.32]
    $sink setPlacementStatus PLACED
    create_clock -name clk -period 1176 [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports d]
    set_input_delay 0 -clock clk [get_ports d]
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    set pin [get_pins sink/D]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set in [get_pins r/Y]
    set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [list $slew $delay]
}

foreach driver $drivers {
    set longest 0
    for {set length 25} {$length <= 600} {incr length 25} {
        lassign [reach $driver $length] slew delay
        puts [format "reach %s %s %4d um: slew %.1f ps, arrival %.1f ps" $driver $layer $length $slew $delay]
        if {$slew <= $limit_ps} { set longest $length }
    }
    puts [format "longest within %d ps: %s on %s, %d um" $limit_ps $driver $layer $longest]
}
