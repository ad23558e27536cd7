# Views of a routed level

# Read one corner, so that its model keeps that corner's own delays
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)
puts "views: wrote $::env(VIEW_SPEF)"

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Check that the clock ports have no driver in these constraints, which
# give their pins a slew. The model's clock paths must start at the pin,
# since the top times it with its own driver and tree.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set slew [get_property $port slew_max_rise]
        if {$slew != 0.0} {
            error "views: [get_full_name $port] has a slew of $slew ps in $::env(VIEW_SDC): write the views from constraints without its driving cell"
        }
        puts "views: [get_full_name $port] undriven"
    }
}

# Write the timing model without source latency, named after the design
set_clock_latency -source 0 [all_clocks]
set cell [[ord::get_db_block] getName]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $cell $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# Write the abstract and the netlist
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
if {[info exists ::env(VIEW_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)
    puts "views: wrote $::env(VIEW_NETLIST)"
}
