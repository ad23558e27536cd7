# Port partition, one-class derivative, functional mode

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
# partition and 30 ps of clock skew between the levels. The shares were
# measured on the derivative's own top at the slow corner, on two final
# layouts with extracted wires (flow/lfu_top_1tc/port_routes.tcl), and R on
# the interface ECO's global route. The routes into a partition vary by
# some 20 ps from one layout to the next, since the top's own checks leave
# them slack, so each share is taken above the larger of the two.
#
#   route                            measured          taken
#   west edge into u_port3, S        261.5, 278.6 ps   300 ps
#   u_port3's ready to the west edge 157.8, 103.9 ps   160 ps
#   u_port0's westmost response, R   211.2 ps          215 ps
#
#   scheduler in    645 + 215 + 30 = 890
#   scheduler out   590 + 215 + 30 = 835
#   south in        530 + 300 + 30 = 860
#   south out       470 + 160 + 30 = 660
#
# Reset comes from the top's synchronizer. On those layouts it reached
# u_port0 340 to 366 ps after the registers' mean, as a leaf of the top's
# reset tree, and the reset also forces ing_ready low through one gate, so a
# budget taken from it left that path too little of the period. The top
# gives the partitions' reset pins a buffer of their own, and the budget
# takes a share of 270 ps, held on the final top (make tc1-port-routes), and
# the 30 ps of skew, 300 ps. The reset gate's path keeps
# 1,176 - 35 - 300 - 660 = 181 ps. Scan takes 40% of the period, like the
# top's other ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scheduler request and response
set_input_delay {*}$outside -max 890 [get_ports {sch_req_valid sch_req_voq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sch_req_valid sch_req_voq[*]}]
set_output_delay {*}$outside -max 835 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sch_rsp_valid sch_rsp_data[*]}]

# Ingress and fence masks
set_input_delay {*}$outside -max 860 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_data[*] fence_freeze[*] fence_live[*]}]

# Ingress ready, credits, walk reports and purge events
set south_out [get_ports {ing_ready crd_* fence_walked[*] pcnt_valid pcnt_voq[*]}]
set_output_delay {*}$outside -max 660 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 471 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
