# Scheduler port slack by partition, alone or flat

# Read the top alone with the partitions as views, or both levels flat
foreach lef $::env(BUS_LEFS) {
    read_lef $lef
}
foreach lib $::env(BUS_LIBS) {
    read_liberty $lib
}
set view $::env(BUS_VIEW)
if {$view eq "flat"} {
    read_verilog $::env(BUS_PORT_NETLIST)
    read_verilog $::env(BUS_TOP_NETLIST)
    link_design -hier lfu_top
    foreach path {u_port0 u_port1 u_port2 u_port3} {
        read_spef -path $path $::env(BUS_PORT_SPEF)
    }
} else {
    read_verilog $::env(BUS_TOP_NETLIST)
    link_design lfu_top
}
read_spef $::env(BUS_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeregfile_128x64]

# Time every scheduler port for setup and hold
set corner $::env(BUS_CORNER)
set table [open $::env(BUS_TABLE) w]
puts $table "port,view,corner,check,slack_ps,far_end"
set worst {}
foreach port [get_ports {sch*_req_valid sch*_req_voq* sch*_rsp_valid sch*_rsp_data*}] {
    set name [get_full_name $port]
    regexp {^sch(\d)_(req|rsp)} $name -> number kind
    foreach side {max min} check {setup hold} {
        if {$kind eq "req"} {
            set path [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
            set far [get_full_name [get_property $path endpoint]]
        } else {
            set path [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1] 0]
            set far [get_full_name [get_property $path startpoint]]
        }
        if {$path eq ""} {
            error "bus: no $check path at $name"
        }
        set slack [get_property $path slack]
        puts $table [format "%s,%s,%s,%s,%.1f,%s" $name $view $corner $check $slack $far]
        set key "$check $number [expr {$kind eq "req" ? "request" : "response"}]"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name]
        }
    }
}
close $table

# Report each partition's worst request and response
foreach key [lsort [dict keys $worst]] {
    lassign $key check number kind
    lassign [dict get $worst $key] slack name
    puts [format "bus: %s %s %s, u_port%s %s %.1f ps at %s" $view $corner $check $number $kind $slack $name]
}
