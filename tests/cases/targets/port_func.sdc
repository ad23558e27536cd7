# Scheduler budgets of a partition built for a route R of 220 ps
set_input_delay {*}$outside -max 895 [get_ports {sch_req_valid sch_req_voq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sch_req_valid sch_req_voq[*]}]
set_output_delay {*}$outside -max 840 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
