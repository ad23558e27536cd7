set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(enable)" {2e+08 0.3}
set "::so::activity(data_in)" {2e+08 0.1}
set "::so::activity(read)" {1.6e+08 0.32}
set "::so::activity(data_out)" {1.98e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_unit.u_clock_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_unit.u_clock_gate.u_cell.ENA)" {2e+08 0.3}
set "::so::activity(u_unit.u_clock_gate.u_cell.SE)" {0 0}
set "::so::activity(u_unit.u_clock_gate.u_cell.GCLK)" {6e+08 0.15}
set "::so::activity(_1_.A)" {2e+08 0.1}
set "::so::activity(_1_.Y)" {2e+08 0.9}
set "::so::activity(u_unit.stage\$_DFF_P_.CLK)" {6e+08 0.15}
set "::so::activity(u_unit.stage\$_DFF_P_.D)" {2e+08 0.9}
set "::so::activity(u_unit.stage\$_DFF_P_.QN)" {1.98e+08 0.5}
set "::so::activity(hold1.A)" {1.98e+08 0.5}
set "::so::activity(hold1.Y)" {1.98e+08 0.5}
set "::so::activity(u_other.hold\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_other.hold\$_DFF_P_.D)" {1.98e+08 0.5}
set "::so::activity(u_other.hold\$_DFF_P_.QN)" {1.98e+08 0.5}
set "::so::activity(rebuffer2.A)" {1.98e+08 0.5}
set "::so::activity(rebuffer2.Y)" {1.98e+08 0.5}
set "::so::activity(_3_.A)" {1.98e+08 0.5}
set "::so::activity(_3_.B)" {1.6e+08 0.32}
set "::so::activity(_3_.Y)" {1.1e+08 0.079}
set "::so::activity(u_mem.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem.u_macro.ce_in)" {1.1e+08 0.079}
set "::so::activity(u_mem.u_macro.rd_out)" {7.9e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
