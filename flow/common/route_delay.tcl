# Repeated route delay

# Take the route's length, layer and repeater
set platform $::env(FLOW_HOME)/platforms/asap7
set route_um [expr {[info exists ::env(ROUTE_UM)] ? $::env(ROUTE_UM) : 320}]
set layer [expr {[info exists ::env(ROUTE_LAYER)] ? $::env(ROUTE_LAYER) : "M4"}]
set repeater [expr {[info exists ::env(ROUTE_BUFFER)] ? $::env(ROUTE_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set work [expr {[info exists ::env(ROUTE_WORK)] ? $::env(ROUTE_WORK) : "/tmp/route_delay"}]
file mkdir $work

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}

# Time one chain of a given length
proc chain_delay {stages} {
    global route_um layer repeater work
    set name chain$stages
    set file [open $work/$name.v w]
    puts $file "module $name (input clk, input d, output q);"
    for {set i 0} {$i <= $stages} {incr i} {
        puts $file "  wire n$i;"
    }
    puts $file "  assign n0 = d;"
    for {set i 1} {$i <= $stages} {incr i} {
        puts $file "  $repeater r$i (.A(n[expr {$i - 1}]), .Y(n$i));"
    }
    puts $file "  DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(n$stages), .QN(q));"
    puts $file "endmodule"
    close $file

    read_verilog $work/$name.v
    link_design $name
    initialize_floorplan -die_area "0 0 [expr {$route_um + 10}] 10" \
        -core_area "0 0 [expr {$route_um + 10}] 10" -site asap7sc7p5t
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -signal -layer $layer

    # Place the port at x = 0 and the flop at the far end
    set block [ord::get_db_block]
    place_pin -pin_name d -layer M4 -location {0 5} -pin_size {0.05 0.05}
    place_pin -pin_name clk -layer M4 -location {0 2} -pin_size {0.05 0.05}
    place_pin -pin_name q -layer M4 -location {0 8} -pin_size {0.05 0.05}
    set pitch [expr {double($route_um) / ($stages + 1)}]
    for {set i 1} {$i <= $stages} {incr i} {
        set inst [$block findInst r$i]
        $inst setLocation [ord::microns_to_dbu [expr {$i * $pitch}]] [ord::microns_to_dbu 4.32]
        $inst setPlacementStatus PLACED
    }
    set sink [$block findInst sink]
    $sink setLocation [ord::microns_to_dbu $route_um] [ord::microns_to_dbu 4.32]
    $sink setPlacementStatus PLACED

    create_clock -name clk -period 1176 [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports d]
    set_input_delay 0 -clock clk [get_ports d]
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    set pin [get_pins sink/D]
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Find the best repeater count
set best ""
for {set stages 0} {$stages <= 12} {incr stages} {
    set delay [chain_delay $stages]
    puts [format "route %d um on %s, %2d x %s: %.1f ps" $route_um $layer $stages $repeater $delay]
    if {$best eq "" || $delay < [lindex $best 1]} {
        set best [list $stages $delay]
    }
}
puts [format "best: %d repeaters, %.1f ps" {*}$best]
