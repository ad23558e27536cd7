# Link fence unit top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% either way.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift on in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port at 40% of its clock, from the mean clock arrival. Chain 18 and
# the APB are on pclk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn scan_in[18]}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr scan_out[18]}]
set core_in [get_ports {ing*_valid ing*_data* crd*_ready sch*_req_valid sch*_req_voq* link_up* rst_n scan_en}]
set core_out [get_ports {ing*_ready crd*_valid crd*_data* sch*_rsp_valid sch*_rsp_data*}]
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_in {*}[get_ports "scan_in\[$bit\]"]
    lappend core_out {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Core and APB clocks stay asynchronous in shift. Every crossing goes through
# a two-flop synchronizer or a held handshake word, so each is bounded to one
# core period of the functional mode, without hold.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets assert asynchronously at their synchronizers, so those paths
# are bounded to one period of their own clock, without hold. The bound
# counts from the port's input delay. presetn also forces apb_ready low
# through a gate, a path that its port budgets time.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.stage*/RESETN]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.stage*/RESETN]
