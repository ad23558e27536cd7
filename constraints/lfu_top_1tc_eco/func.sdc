# Link fence unit top, one-class derivative, ECO revision, functional mode

# Take the base's constraints. The ECO keeps every clock, exception and port
# budget of the base but the scheduler bus's.
source [file join [file dirname [info script]] .. lfu_top_1tc func.sdc]

# East edge: scheduler request and response. These replace the base's north
# edge budgets, with the same clock and minimum delay.
set east_in [get_ports {sch*_req_valid sch*_req_voq*}]
set east_out [get_ports {sch*_rsp_valid sch*_rsp_data*}]
set_input_delay {*}$core -max 645 $east_in
set_output_delay {*}$core -max 590 $east_out
