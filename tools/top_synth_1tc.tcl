# Top synthesis of the one-class derivative with gatesyn, its counter SRAM a 128x64
# gatesyn tools/top_synth.tcl OUT_DIR PORT_LIB RTL_FILE ...
lassign $argv out_dir port_lib
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the slow corner, standard cells first for the units, macros last
foreach vt {R L} {
    foreach group {SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $port_lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# Keep out the platform's barred cells and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers keep their names and polarity for equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design, with lfu_port and the SRAMs as library cells
read_rtl -top lfu_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# Build and report
synthesize -stages $out_dir/stages
report_results
report_estimate -path_count 4
report_cell_usage
write_netlist $out_dir/lfu_top.v
write_register_record $out_dir/registers.txt
