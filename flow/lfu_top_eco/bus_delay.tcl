# Scheduler bus delay

# Return the time at which a path report reaches a pin or port, or the
# input delay at the outside driver's input
proc path_time {report name} {
    foreach line [split $report \n] {
        if {[regexp {([-0-9.]+)\s+[\^v]\s+(.+?)\s*$} $line -> time point]} {
            if {$point eq "input external delay" && $name eq "input"} {
                return $time
            }
            if {[regexp {^(\S+) \(} $point -> pin] && $pin eq $name} {
                return $time
            }
        }
    }
    error "bus: $name is not on the path"
}

# Report the top's share of each partition's longest scheduler routes, with
# the partitions as their views: for a request from the outside driver's
# input to the partition's pin, which counts the driver's delay into the
# route as the budget does, and for a response from the partition's pin to
# the pin with its load
proc report_bus_delay {stage} {
    set worst {}
    foreach port [get_ports {sch*_req_valid sch*_req_voq* sch*_rsp_valid sch*_rsp_data*}] {
        set name [get_full_name $port]
        regexp {^sch(\d)_(req|rsp)} $name -> number kind
        set inner "u_port$number/sch_[string range $name 5 end]"
        if {[get_pins -quiet $inner] eq ""} {
            error "bus: no partition pin $inner for $name"
        }
        # Skip a request bit that the partition doesn't read, such as the
        # class bit of a one-class partition: its view has no check there
        set checks [get_timing_edges -from [get_pins u_port$number/clk] -to [get_pins $inner]]
        if {$kind eq "req" && ![llength $checks]} {
            puts "bus: $inner has no check in the partition's view and is not timed"
            continue
        }
        if {$kind eq "req"} {
            with_output_to_variable report {report_checks -from $port -to [get_pins $inner] -digits 2}
            set delay [expr {[path_time $report $inner] - [path_time $report input]}]
        } else {
            with_output_to_variable report {report_checks -through [get_pins $inner] -to $port -digits 2}
            set delay [expr {[path_time $report $name] - [path_time $report $inner]}]
        }
        set key "$number $kind"
        if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $delay $name]
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign $key number kind
        lassign [dict get $worst $key] delay name
        puts [format "bus: %s, u_port%s %s %.1f ps at %s" $stage $number \
            [expr {$kind eq "req" ? "request" : "response"}] $delay $name]
    }
}
