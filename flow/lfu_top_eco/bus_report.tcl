# Scheduler bus delay of the final layout

source [file join [file dirname [info script]] bus_delay.tcl]

# Read the final layout with its parasitics and the ECO's constraints
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_FINAL_SPEF)

report_bus_delay final
