# Port partition, functional mode

# Core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan enable
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan enable is low in functional operation, and the chains are timed in
    # the shift mode. The layout flow leaves it free to repair both at once.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# The top's budgets, plus the top's share of the longest path to the
# partition and 30 ps of clock skew between the levels. In the ECO the
# longest is u_port0's westmost response: about 300 um from the partition's
# pin to the north end of the east edge, 163 ps with a repeater at the slow
# corner on M4 (flow/common/route_delay.tcl), and the base's port and hold
# buffers ahead of it, about 217 ps in all by the ECO revision's plan. R is
# taken as 220 ps. The south strip's route from the west edge to u_port3's
# last south pin, 267 um east and the strip's 24 um, takes 156 ps over
# 291 um, taken as S = 165 ps.
#
#   scheduler in    645 + 220 + 30 = 895
#   scheduler out   590 + 220 + 30 = 840
#   south in        530 + 165 + 30 = 725
#   south out       470 + 165 + 30 = 665
#
# Reset comes from the top's synchronizer in the south strip: 60 ps from its
# clock to its output, the 165 ps route and the 30 ps of skew, taken as
# 300 ps. Scan takes 40% of the period, like the top's other ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scheduler request and response
set_input_delay {*}$outside -max 895 [get_ports {sch_req_valid sch_req_voq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sch_req_valid sch_req_voq[*]}]
set_output_delay {*}$outside -max 840 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sch_rsp_valid sch_rsp_data[*]}]

# Ingress and fence masks
set_input_delay {*}$outside -max 725 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]

# Ingress ready, credits, walk reports and purge events
set south_out [get_ports {ing_ready crd_* fence_walked[*] pcnt_valid pcnt_voq[*]}]
set_output_delay {*}$outside -max 665 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 471 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
