# Link fence unit top, 1 GHz grade, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift off
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan enable is low in functional operation. The layout flow leaves it
    # free so that shift paths get their hold repair in the same run.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West edge: ingress descriptors and credit return
set west_in [get_ports {ing*_valid ing*_data* crd*_ready}]
set west_out [get_ports {ing*_ready crd*_valid crd*_data*}]
set_input_delay {*}$core -max 451 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# North edge: scheduler request and response
set north_in [get_ports {sch*_req_valid sch*_req_voq*}]
set north_out [get_ports {sch*_rsp_valid sch*_rsp_data*}]
set_input_delay {*}$core -max 400 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 400 $north_out
set_output_delay {*}$core -min 0 $north_out

# South edge: link-up bits
set_input_delay {*}$core -max 349 [get_ports link_up*]
set_input_delay {*}$core -min 0 [get_ports link_up*]

# South edge: APB
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Reset and scan at 40% of their clock. Chain 18 is on pclk.
set core_in [get_ports {rst_n scan_en}]
set core_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_in {*}[get_ports "scan_in\[$bit\]"]
    lappend core_out {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 400 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 400 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$apb -max 4000 [get_ports {presetn scan_in[18]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[18]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18]}]

# Core and APB clocks are asynchronous. The request and acknowledge cross
# through two-flop synchronizers. The address, data and direction are held
# while the request is high, and the response while the acknowledge is high and
# through a core reset, so each crossing is bounded to one core period to keep
# the bits together, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets assert asynchronously at their synchronizers, so those paths
# are bounded without hold. rst_n reaches the core's synchronizer and the APB
# side's copy of the core reset status, both within one core period. presetn
# is bounded to one APB period, and also forces apb_ready low through a gate,
# a path that its port budgets time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.stage*/RESETN]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.stage*/RESETN]
