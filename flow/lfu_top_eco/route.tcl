# Interface ECO: detailed route and fill

source [file join [file dirname [info script]] bus_delay.tcl]

# Read the libraries and the ECO's global route
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_GRT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Route in detail. Wires that the ECO left in place are kept, and the router
# may move a few of them to make way.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1 \
    -or_seed 1 -bottom_routing_layer M2 -top_routing_layer M7

# Fill the free rows' gaps with the base's fill cells, which carry the
# repeaters' n-wells to the rows' taps. Left empty, 144 repeaters' wells
# reached no tap. Fill cells are physical only and are counted apart from
# the cells the ECO adds to the netlist.
set fill {}
foreach vt {L R} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${name}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILLER_ $fill
global_connect
check_placement -verbose

write_db $::env(ECO_ROUTED_ODB)
write_sdc -no_timestamp $::env(ECO_ROUTED_SDC)

# Time the bus on the extracted wires, read back as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_ROUTED_SPEF)
read_spef $::env(ECO_ROUTED_SPEF)
report_bus_delay "detailed route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
