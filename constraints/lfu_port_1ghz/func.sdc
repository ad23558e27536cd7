# Port partition, 1 GHz grade, functional mode

# Core clock, 1 GHz
create_clock -name clk -period 1000 [get_ports clk]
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
# partition and 30 ps of clock skew between the levels. The grade has only
# the base revision, whose scheduler bus crosses the north channel straight
# from the die's north edge to each partition: a port buffer, under 20 um of
# wire and the partition pin, taken as R = 100 ps. The south strip's route
# to u_port3's last south pin is the 850 MHz grade's S = 165 ps.
#
#   scheduler in    400 + 100 + 30 = 530
#   scheduler out   400 + 100 + 30 = 530
#   south in        451 + 165 + 30 = 646
#   south out       400 + 165 + 30 = 595
#
# Reset comes from the top's synchronizer in the south strip: 60 ps from its
# clock to its output, the 165 ps route and the 30 ps of skew, taken as
# 260 ps. It also reaches ing_ready through one gate, and that path must
# fit in what the two budgets leave of the period (1000 - 35 - 260 - 595).
# Scan takes 40% of the period, like the top's other ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scheduler request and response
set_input_delay {*}$outside -max 530 [get_ports {sch_req_valid sch_req_voq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sch_req_valid sch_req_voq[*]}]
set_output_delay {*}$outside -max 530 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sch_rsp_valid sch_rsp_data[*]}]

# Ingress and fence masks
set_input_delay {*}$outside -max 646 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]

# Ingress ready, credits, walk reports and purge events
set south_out [get_ports {ing_ready crd_* fence_walked[*] pcnt_valid pcnt_voq[*]}]
set_output_delay {*}$outside -max 595 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Reset
set_input_delay {*}$outside -max 260 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
