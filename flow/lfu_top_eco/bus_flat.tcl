# Scheduler paths in flat timing

# Read both levels with their parasitics, as the flat timing does
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier lfu_top
foreach path {u_port0 u_port1 u_port2 u_port3} {
    read_spef -path $path $::env(FLAT_PORT_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Report the worst setup and hold slack from the requests and to the
# responses
set requests [get_ports {sch*_req_valid sch*_req_voq*}]
set responses [get_ports {sch*_rsp_valid sch*_rsp_data*}]
foreach side {max min} check {setup hold} {
    set from [find_timing_paths -from $requests -path_delay $side]
    set to [find_timing_paths -to $responses -path_delay $side]
    puts [format "bus: flat %s %s, requests %.1f ps at %s, responses %.1f ps at %s" $::env(FLAT_CORNER) $check \
        [get_property $from slack] [get_full_name [get_property $from endpoint]] \
        [get_property $to slack] [get_full_name [get_property $to endpoint]]]
}
