# Port paths of a level, flat or through its timing model

proc fail {message} {
    puts "correlation: FAIL, $message"
    exit 1
}

# Check that every input is given and readable
foreach name {CORR_ROLE CORR_LEVEL CORR_DESIGN CORR_CORNER CORR_MODE CORR_LIBS CORR_SDC CORR_TABLE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set role $::env(CORR_ROLE)
set design $::env(CORR_DESIGN)
set corner $::env(CORR_CORNER)
set mode $::env(CORR_MODE)
set label "$::env(CORR_LEVEL) $mode $role $corner"
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    fail "$label: SCAN_ENABLE_FREE is set, so the constraints would leave scan enable free"
}

# Scan enable as each mode's constraints hold it
set modes {func 0 shift 1}
if {![dict exists $modes $mode]} {
    fail "$label: mode $mode is neither func nor shift"
}
set scan_value [dict get $modes $mode]
if {[file rootname [file tail $::env(CORR_SDC)]] ne $mode} {
    fail "$label: $::env(CORR_SDC) is not the constraints of mode $mode"
}
set sides {slow max fast min}
if {![dict exists $sides $corner]} {
    fail "$label: corner $corner is neither slow nor fast"
}
set side [dict get $sides $corner]
set inputs [concat $::env(CORR_LIBS) [list $::env(CORR_SDC)]]
switch $role {
    flat {
        set names {CORR_NETLIST CORR_SPEF}
        if {$design eq "lfu_top"} {
            lappend names CORR_PORT_NETLIST CORR_PORT_SPEF
        }
    }
    model {
        set names {CORR_MODEL CORR_WORK CORR_REFERENCES}
    }
    default {
        fail "$label: role $role is neither flat nor model"
    }
}
foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$label: $name is not given"
    }
    if {$name ni {CORR_WORK CORR_REFERENCES}} {
        lappend inputs $::env($name)
    }
}
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$label: no file $path"
    }
}
puts "correlation: $label, [expr {$side eq "max" ? "setup" : "hold"}] paths of the ports"

# Port groups by interface, as the constraints and the integration notes
# group them: name, direction, ports, the group's part in scan (none, chain
# or enable) and, for an input group that takes a port's paths into one
# clock only, that clock
set groups(lfu_port) {
    {"scheduler requests" in {sch_req_valid sch_req_voq[*]} none}
    {"scheduler responses" out {sch_rsp_valid sch_rsp_data[*]} none}
    {"ingress" in {ing_valid ing_data[*]} none}
    {"ingress ready" out {ing_ready} none}
    {"fence masks" in {fence_freeze[*] fence_live[*]} none}
    {"walk reports" out {fence_walked[*]} none}
    {"credits" out {crd_*} none}
    {"purge events" out {pcnt_valid pcnt_voq[*]} none}
    {"reset" in {rst_n} none}
    {"scan enable" in {scan_en} enable}
    {"scan in" in {scan_in[*]} chain}
    {"scan out" out {scan_out[*]} chain}
}
set groups(lfu_top) {
    {"scheduler requests" in {sch*_req_valid sch*_req_voq*} none}
    {"scheduler responses" out {sch*_rsp_valid sch*_rsp_data*} none}
    {"ingress" in {ing*_valid ing*_data*} none}
    {"ingress ready" out {ing*_ready} none}
    {"credits" out {crd*_valid crd*_data*} none}
    {"credit ready" in {crd*_ready} none}
    {"link-up" in {link_up*} none}
    {"APB requests" in {apb_sel apb_enable apb_write apb_addr* apb_wdata*} none}
    {"APB responses" out {apb_rdata* apb_ready apb_slverr} none}
    {"core reset" in {rst_n} none}
    {"APB reset" in {presetn} none}
    {"scan enable" in {scan_en} enable}
    {"scan in" in {scan_in*} chain}
    {"scan out" out {scan_out*} chain}
}

# Split the top's scan ports by clock in shift. The tester drives chain 18
# on pclk beside the 18 core chains, and scan enable, a core input, reaches
# the pclk registers only through the crossing that the constraints bound
# with set_max_delay -ignore_clock_latency, which a model can't carry.
if {$mode eq "shift"} {
    set core_in {}
    set core_out {}
    for {set bit 0} {$bit < 18} {incr bit} {
        lappend core_in "scan_in\[$bit\]"
        lappend core_out "scan_out\[$bit\]"
    }
    set groups(lfu_top) [lrange $groups(lfu_top) 0 end-3]
    lappend groups(lfu_top) {"scan enable" in {scan_en} enable clk} {"scan enable to pclk" in {scan_en} enable pclk} \
        [list "scan in" in $core_in chain] [list "scan out" out $core_out chain] \
        {"APB scan in" in {scan_in[18]} chain} {"APB scan out" out {scan_out[18]} chain}
}
if {![info exists groups($design)]} {
    fail "$label: no port groups for design $design"
}

# Whether a group is timed with scan enable free. The model is written with
# it free and its arcs can't see a case on it, so the functional mode times
# the chains free as well, and the shift mode frees only scan enable, which
# its constraints hold high.
proc timed_free {scan} {
    global mode
    if {$mode eq "func"} {
        return [expr {$scan ne "none"}]
    }
    return [expr {$scan eq "enable"}]
}

# Read the corner's libraries
foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}

# Read the level flat: its netlist and parasitics, and for a top the
# partitions' netlist with their parasitics under each instance
if {$role eq "flat"} {
    if {$design eq "lfu_top"} {
        set file [open $::env(CORR_NETLIST)]
        set text [read $file]
        close $file
        set partitions [lmap {match name} [regexp -all -inline -line {^\s*lfu_port\s+(\S+)\s*\(} $text] { set name }]
        if {![llength $partitions]} {
            fail "$label: no lfu_port instance in $::env(CORR_NETLIST)"
        }
        read_verilog $::env(CORR_PORT_NETLIST)
        read_verilog $::env(CORR_NETLIST)
        link_design -hier $design
        foreach path $partitions {
            read_spef -path $path $::env(CORR_PORT_SPEF)
        }
    } else {
        read_verilog $::env(CORR_NETLIST)
        link_design $design
    }
    read_spef $::env(CORR_SPEF)
}

# Read the level as its timing model, one instance in a wrapper whose ports
# take the model's pins one to one, with no wire between
if {$role eq "model"} {
    read_liberty $::env(CORR_MODEL)
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
        fail "$label: $::env(CORR_MODEL) does not hold exactly one cell $design"
    }
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            fail "$label: model pin $name is $direction"
        }
        set bit -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        if {![dict exists $widths $name]} {
            dict set widths $name [list $direction $bit]
        } else {
            dict set widths $name [list $direction [expr {max($bit, [lindex [dict get $widths $name] 1])}]]
        }
    }
    set declarations {}
    set connections {}
    dict for {name figures} $widths {
        lassign $figures direction top
        lappend declarations [expr {$top < 0 ? "  $direction $name;" : "  $direction \[$top:0\] $name;"}]
        lappend connections "    .$name\($name\)"
    }
    file mkdir $::env(CORR_WORK)
    set wrapper [file join $::env(CORR_WORK) wrapper_$corner.v]
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# Read the mode's constraints after the tree, as sign-off does
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CORR_SDC)} message]} {
    fail "$label: $::env(CORR_SDC) not read: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again, since an arrival asked for inside the
# constraints keeps the net models from before their port loads
if {$role eq "flat"} {
    if {$design eq "lfu_top"} {
        foreach path $partitions {
            read_spef -path $path $::env(CORR_PORT_SPEF)
        }
    }
    read_spef $::env(CORR_SPEF)
}

# Derate a top's partition register files as their own constraints do
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {$role eq "flat" && $design eq "lfu_top" && [llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}

# Check that every port but the clocks' falls in exactly one group, or in
# one group for each clock where groups split a port's paths by clock
set clock_ports {}
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set owner {}
foreach group $groups($design) {
    lassign $group name direction patterns scan into
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        fail "$label: group $name matches no port"
    }
    if {$into ne "" && ($direction ne "in" || $into ni $clock_names)} {
        fail "$label: group $name takes clock $into, which is no clock of an input group"
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        if {[dict exists $owner $port_name]} {
            foreach {other other_into} [dict get $owner $port_name] {
                if {$into eq "" || $other_into eq "" || $into eq $other_into} {
                    fail "$label: $port_name is in groups $other and $name"
                }
            }
        }
        if {[get_property $port direction] ne "${direction}put"} {
            fail "$label: $port_name of group $name is not an ${direction}put"
        }
        dict lappend owner $port_name $name $into
    }
}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name ni $clock_ports && ![dict exists $owner $port_name]} {
        fail "$label: $port_name is in no group"
    }
}
dict for {port_name claims} $owner {
    set clocks [lsort [dict values $claims]]
    if {[lindex $clocks 0] ne "" && $clocks ne [lsort $clock_names]} {
        fail "$label: the groups of $port_name take clocks $clocks, not every clock"
    }
}

# Clock arrival at a pin on the side that the check takes, or empty
proc clock_arrival {pin which} {
    set value [get_property $pin arrival_${which}_rise]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Clock pin of the register that a pin belongs to, or empty for a port
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [lindex $clocks 0]
}

# Time that a path's ports take from the clock arrival at the reference
# registers, from which the budgets count: at setup an input launches from
# the late arrival and an output is captured at the early one, at hold the
# other way round
proc external {end references} {
    global side label
    set total 0.0
    foreach {key clock_key} {startpoint startpoint_clock endpoint endpoint_clock} {
        if {![get_property [get_property $end $key] is_port]} continue
        set clock [get_name [get_property $end $clock_key]]
        if {![dict exists $references $clock]} {
            fail "$label: no reference register for clock $clock"
        }
        lassign [dict get $references $clock] late early
        if {$key eq "startpoint"} {
            set total [expr {$total + ($side eq "max" ? -$late : $early)}]
        } else {
            set total [expr {$total + ($side eq "max" ? $early : -$late)}]
        }
    }
    return $total
}

# Write the worst path of each group, its slack counted from the reference
# arrivals of the constraints' own derated timing, so that every pass and
# role times the ports against the same outside instants. A pass whose
# references are those of its own timing takes the timer's worst path.
# Each line gives the slack, start and end with their clocks and whether
# each is a port, the path's arrival at the group's port, and inside the
# level the data delay from the port or the launching register's clock pin,
# and the clock arrival at the register from the clock's edge at its
# source, the port's driving cell included.
proc write_groups {file pass free own wanted} {
    global groups design side label
    set capture [expr {$side eq "max" ? "min" : "max"}]
    foreach group $groups($design) {
        lassign $group name direction patterns scan into
        if {[timed_free $scan] != $free} continue
        set ports [get_ports $patterns]
        set counts [expr {$own eq $wanted ? {-group_path_count 1} : {-group_path_count 2000 -endpoint_path_count 4}}]
        set ends [find_timing_paths -[expr {$direction eq "in" ? "from" : "to"}] $ports \
            {*}[expr {$into eq "" ? {} : [list -to [get_clocks $into]]}] -path_delay $side {*}$counts -sort_by_slack]
        set worst ""
        foreach end $ends {
            set raw [get_property $end slack]
            if {![string is double -strict $raw]} {
                fail "$label: $name has a path without a slack"
            }
            set slack [expr {$raw - [external $end $own] + [external $end $wanted]}]
            if {$worst eq "" || $slack < $worst_slack} {
                set worst $end
                set worst_slack $slack
            }
        }
        if {$worst eq ""} {
            puts $file [join [list group $pass $name $direction none] \t]
            puts [format "correlation: %-9s %-20s no path" $pass $name]
            continue
        }
        # Read the ends from the path end and the start's arrival from its
        # pin, the later edge at setup and the earlier at hold, since the
        # timer can't give a path's points back after the derates are taken
        # off
        set start [get_property $worst startpoint]
        set finish [get_property $worst endpoint]
        set edges [lmap edge {rise fall} { get_property $start arrival_${side}_$edge }]
        set start_arrival [tcl::mathfunc::$side {*}$edges]
        set finish_arrival [get_property $worst arrival]
        set data "-"
        set insertion "-"
        if {$direction eq "in"} {
            set port_arrival $start_arrival
            set data [format %.2f [expr {$finish_arrival - $start_arrival}]]
            set register [get_property $worst endpoint_clock_pin]
            if {![get_property $finish is_port] && $register ne ""} {
                set insertion [format %.2f [clock_arrival $register $capture]]
            }
        } else {
            set port_arrival $finish_arrival
            set register [clock_pin $start]
            if {$register ne ""} {
                set launch [clock_arrival $register $side]
                set data [format %.2f [expr {$finish_arrival - $launch}]]
                set insertion [format %.2f $launch]
            }
        }
        set clocks {}
        foreach key {startpoint_clock endpoint_clock} {
            set clock [get_property $worst $key]
            lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
        }
        set fields [list group $pass $name $direction [format %.2f $worst_slack] \
            [get_full_name $start] [get_property $start is_port] [lindex $clocks 0] \
            [get_full_name $finish] [get_property $finish is_port] [lindex $clocks 1] \
            [format %.2f $port_arrival] $data $insertion]
        puts $file [join $fields \t]
        puts [format "correlation: %-9s %-20s %8.1f ps  %s to %s" $pass $name $worst_slack [get_full_name $start] [get_full_name $finish]]
    }
}

# Write the clock arrival at each clock's reference register, the register
# nearest the mean that the constraints choose, and return them by clock
proc write_references {file pass} {
    set references {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        if {[llength $words] != 4} {
            dict set references $name {0.0 0.0}
            puts $file [join [list reference $pass $name - 0.00 0.00] \t]
            continue
        }
        set pin [lindex $words 3]
        set late [clock_arrival $pin max]
        set early [clock_arrival $pin min]
        dict set references $name [list $late $early]
        puts $file [join [list reference $pass $name [get_full_name $pin] [format %.2f $late] [format %.2f $early]] \t]
        puts [format "correlation: %-9s %s reference %s, late %.1f early %.1f ps" $pass $name [get_full_name $pin] $late $early]
    }
    return $references
}

# Read the flat timing's references for the model, whose wrapper has no
# register and so counts each budget from the clock's edge at its source
proc read_references {path} {
    global label
    if {![file isfile $path]} {
        fail "$label: no file $path"
    }
    set file [open $path]
    set references {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "derated"} {
            if {[lindex $fields 3] eq "-"} {
                fail "$label: $path has no reference register for [lindex $fields 2]"
            }
            dict set references [lindex $fields 2] [lrange $fields 4 5]
        }
    }
    close $file
    if {![dict size $references]} {
        fail "$label: $path has no references"
    }
    return $references
}

# Time each group with scan enable as the mode's constraints hold it, or
# free where the model's arcs can't follow the constraints, each with the
# derates of the constraints, then without any. The functional tables keep
# a header without the mode, so that those written before the shift mode
# was added still read.
set file [open $::env(CORR_TABLE) w]
set header [list level $::env(CORR_LEVEL) $role $corner $side $design]
if {$mode ne "func"} {
    lappend header $mode
}
puts $file [join $header \t]
dict for {port_name claims} $owner {
    foreach name [dict keys $claims] {
        puts $file [join [list port $port_name $name] \t]
    }
}
set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
    fail "$label: no scan_en port"
}
set pass derated
set own [write_references $file $pass]
if {$role eq "flat"} {
    set wanted $own
} else {
    set wanted [read_references $::env(CORR_REFERENCES)]
}
write_groups $file $pass 0 $own $wanted
unset_case_analysis $scan_enable
write_groups $file $pass 1 $own $wanted
unset_timing_derate
set pass [expr {$role eq "flat" ? "underated" : "bare"}]
set own [write_references $file $pass]
write_groups $file $pass 1 $own $wanted
set_case_analysis $scan_value $scan_enable
write_groups $file $pass 0 $own $wanted
puts $file end
close $file
puts "correlation: wrote $::env(CORR_TABLE)"
