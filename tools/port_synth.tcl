# Port partition synthesis

# Take the output folder; sources and settings come in the environment
set out [lindex $argv 0]
file mkdir $out
puts "synthesis: lfu_port into $out"

# Read the slow corner, macros last
set_thread_count $::env(PORT_THREADS)
foreach lib $::env(PORT_SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PORT_SYNTH_LEFS) {
    read_lef $lef
}

# Bar cells that layout or scan can't take
set_dont_use $::env(PORT_DONT_USE)

# Read the sources
read_rtl -top lfu_port -parameter NUM_TC=$::env(PORT_NUM_TC) {*}$::env(PORT_RTL)

# Keep registers by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain
read_sdc -read_dir /opt/signoff $::env(PORT_SDC)

# Build
puts "synthesis: building"
synthesize -stages $out/stages
write_netlist $out/lfu_port.v

# Report
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
puts "synthesis: wrote $out/lfu_port.v"
