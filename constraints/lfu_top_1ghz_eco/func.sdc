# Link fence unit top, 1 GHz grade, ECO revision, functional mode

# Take the grade's constraints. The ECO keeps every clock, exception and
# port budget of the grade's base but the scheduler bus's.
source [file join [file dirname [info script]] .. lfu_top_1ghz func.sdc]

# East edge: scheduler request and response. These replace the base's north
# edge budgets, with the same clock and minimum delay. The 850 MHz
# revision's 645 and 590 ps keep their share of the period at 1.000 ns
# (54.8% and 50.2%), rounded toward the tighter budget.
set east_in [get_ports {sch*_req_valid sch*_req_voq*}]
set east_out [get_ports {sch*_rsp_valid sch*_rsp_data*}]
set_input_delay {*}$core -max 549 $east_in
set_output_delay {*}$core -max 502 $east_out
