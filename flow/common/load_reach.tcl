# Load reach of one driver

# Find, at the slow corner, the most flop inputs that one driver takes
# within the slew limit when they stand next to it, and the load that this is
set platform $::env(FLOW_HOME)/platforms/asap7
set drivers [expr {[info exists ::env(REACH_DRIVERS)] ? $::env(REACH_DRIVERS) : "BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R"}]
set limit_ps [expr {[info exists ::env(REACH_SLEW_LIMIT)] ? $::env(REACH_SLEW_LIMIT) : 320}]
set work [expr {[info exists ::env(REACH_WORK)] ? $::env(REACH_WORK) : "/tmp/load_reach"}]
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

# Time one driver with a number of flop inputs and no wire
proc load_slew {driver sinks} {
    global work
    set name "load_[string map {_ {}} $driver]_$sinks"
    set file [open $work/$name.v w]
    puts $file "module $name (input clk, input d, output \[[expr {$sinks - 1}]:0\] q);"
    puts $file "  wire n;"
    if {[string match *DFF* $driver] || [string match SDF* $driver]} {
        puts $file "  $driver r (.CLK(clk), .D(d), [expr {[string match SDF* $driver] ? {.SE(1'b0), .SI(1'b0), } : {}}].QN(n));"
    } else {
        puts $file "  $driver r (.A(d), .Y(n));"
    }
    for {set i 0} {$i < $sinks} {incr i} {
        puts $file "  DFFHQNx1_ASAP7_75t_R s$i (.CLK(clk), .D(n), .QN(q\[$i\]));"
    }
    puts $file "endmodule"
    close $file
    read_verilog $work/$name.v
    link_design $name
    create_clock -name clk -period 1176 [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports d]
    set_input_delay 0 -clock clk [get_ports d]
    set pin [get_pins s0/D]
    set cap [expr {$sinks * [get_property [get_lib_pins DFFHQNx1_ASAP7_75t_R/D] capacitance]}]
    return [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $cap]
}

foreach driver $drivers {
    set most 0
    set most_cap 0
    foreach sinks {8 16 32 48 64 96 128 160 192 256 320 384 448 512} {
        lassign [load_slew $driver $sinks] slew cap
        puts [format "load %s %3d flop inputs, %6.1f fF: slew %.1f ps" $driver $sinks $cap $slew]
        if {$slew <= $limit_ps} {
            set most $sinks
            set most_cap $cap
        }
    }
    puts [format "most within %d ps: %s, %d flop inputs, %.1f fF" $limit_ps $driver $most $most_cap]
}
