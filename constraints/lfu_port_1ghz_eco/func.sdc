# Port partition, 1 GHz grade, under the interface ECO's top

# Take the grade's own constraints
source [file join [file dirname [info script]] .. lfu_port_1ghz func.sdc]

# Scheduler request and response
#
# The ECO's top moves the scheduler bus to the die's east edge and gives it
# 549 ps in and 502 ps out. Its routes cross the north free rows with a
# repeater every 150 um, and their longest top share on the grade's layout
# is 166 ps to u_port0's request pins and 168 ps from its response pins,
# taken as R = 175 ps. The partition layout is the grade's own, laid out for
# 530 ps, and these budgets only time it against the ECO's top.
#
#   scheduler in    549 + 175 + 30 = 754
#   scheduler out   502 + 175 + 30 = 707
set_input_delay {*}$outside -max 754 [get_ports {sch_req_valid sch_req_voq[*]}]
set_output_delay {*}$outside -max 707 [get_ports {sch_rsp_valid sch_rsp_data[*]}]
