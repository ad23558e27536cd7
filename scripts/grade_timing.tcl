# Timing reports of one level for the speed grade plan

proc fail {message} {
    puts "timing: FAIL, $message"
    exit 1
}

# Check that every input is given and readable before reading any
foreach name {GRADE_LEVEL GRADE_MODE GRADE_CORNER GRADE_CHECK GRADE_SDC GRADE_LEFS GRADE_LIBS GRADE_NETLISTS
              GRADE_DESIGN GRADE_SPEF GRADE_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not given"
    }
}
set level $::env(GRADE_LEVEL)
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set check $::env(GRADE_CHECK)
set tag "$level $mode $corner"
if {$level ni {port top flat}} {
    fail "$tag: level is not port, top or flat"
}
if {$check ni {setup hold}} {
    fail "$tag: check $check is not setup or hold"
}
set inputs [concat $::env(GRADE_LEFS) $::env(GRADE_LIBS) $::env(GRADE_NETLISTS) [list $::env(GRADE_SDC) $::env(GRADE_SPEF)]]
if {$level eq "flat"} {
    if {![info exists ::env(GRADE_PORT_SPEF)] || [string trim $::env(GRADE_PORT_SPEF)] eq ""} {
        fail "$tag: GRADE_PORT_SPEF is not given"
    }
    lappend inputs $::env(GRADE_PORT_SPEF)
}
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$tag: no file $path"
    }
}
puts "timing: $tag, $check paths"

# Read the cells, the macros and the netlists
foreach lef $::env(GRADE_LEFS) {
    read_lef $lef
}
foreach lib $::env(GRADE_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(GRADE_NETLISTS) {
    read_verilog $netlist
}

# Link a flat run with the partitions as modules, found by their instances
# of lfu_port in the netlists
set partitions {}
if {$level eq "flat"} {
    foreach netlist $::env(GRADE_NETLISTS) {
        set file [open $netlist]
        set text [read $file]
        close $file
        foreach {match name} [regexp -all -inline -line {^\s*lfu_port\s+(\S+)\s*\(} $text] {
            lappend partitions $name
        }
    }
    set partitions [lsort $partitions]
    if {![llength $partitions]} {
        fail "$tag: no lfu_port instance in the netlists"
    }
    link_design -hier $::env(GRADE_DESIGN)
} else {
    link_design $::env(GRADE_DESIGN)
}

# Read each partition's parasitics under its instance, then the level's own
foreach path $partitions {
    if {![llength [get_cells -quiet $path]]} {
        fail "$tag: no instance $path"
    }
    if {[catch {read_spef -path $path $::env(GRADE_PORT_SPEF)} message]} {
        fail "$tag: parasitics of $path not read: $message"
    }
}
if {[catch {read_spef $::env(GRADE_SPEF)} message]} {
    fail "$tag: parasitics not read: $message"
}

# Read the constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
if {![llength [all_clocks]]} {
    fail "$tag: the constraints define no clock"
}
set_propagated_clock [all_clocks]

# Derate the partitions' register files in a flat run as the partition's
# own constraints do, since the top's constraints don't name them
if {$level eq "flat"} {
    set register_files [get_lib_cells -quiet */fakeregfile_128x64]
    if {[llength $register_files]} {
        set_timing_derate -early 0.90 -cell_delay $register_files
        set_timing_derate -late 1.10 -cell_delay $register_files
    }
}

# Check that parasitics reached every driver with a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$tag: no parasitic annotation count"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "$tag: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
    }
}
if {$missing > 0} {
    fail "$tag: $missing loaded drivers have no parasitics"
}
puts "timing: parasitics on every loaded driver"

# Read the core clock's period
set core_clock [get_clocks -quiet clk]
if {$core_clock eq ""} {
    fail "$tag: no clock clk"
}
set period [get_property $core_clock period]

# Read the worst and total negative slack of both checks, in ps
set figures {}
foreach side {max min} name {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fail "$tag: $name slack not read ('$worst', '$total')"
    }
    lappend figures "\"${name}_worst_ps\": $worst" "\"${name}_total_ps\": $total"
    puts [format "timing: %s worst slack %.1f ps, total negative %.1f ps" $name $worst $total]
}

# Quote a name for JSON
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Report every failing path of the check, the worst to each endpoint. The
# report is read as text, since it can hold more paths than a session may
# keep as objects.
set side [expr {$check eq "setup" ? "max" : "min"}]
with_output_to_variable failing {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format json
}
if {![regexp {^\s*\{\s*"checks"} $failing]} {
    fail "$tag: the failing paths' report is not in the expected form"
}
set count [regexp -all {"path_type":} $failing]
puts "timing: $count failing $check paths"

# Report each SRAM's worst read path, from its outputs, and worst write
# path, to its inputs, failing or not
set srams {}
set macros [get_cells -quiet -hierarchical * -filter "ref_name =~ fake*"]
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set cell [get_cells $macro]
    set master [get_property $cell ref_name]
    foreach role {read write} {
        if {$role eq "read"} {
            with_output_to_variable text {
                report_checks -path_delay $side -from $cell -group_path_count 1 -endpoint_path_count 1 -format json
            }
        } else {
            with_output_to_variable text {
                report_checks -path_delay $side -to $cell -group_path_count 1 -endpoint_path_count 1 -format json
            }
        }
        if {![regexp {^\s*\{\s*"checks"} $text]} {
            fail "$tag: the report of $macro $role is not in the expected form"
        }
        lappend srams "{\"macro\": [quoted $macro], \"master\": [quoted $master], \"role\": \"$role\", \"report\": $text}"
    }
}
puts "timing: [llength $macros] SRAMs reported"

# Report the worst path of each port group and, in a flat run, through each
# group of partition pins, failing or not. A group is a bus or one bit.
proc group_of {name} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}
set members [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
        continue
    }
    dict lappend members "port [group_of $name]" $port
}
foreach path $partitions {
    foreach pin [get_pins $path/*] {
        set name [get_full_name $pin]
        if {[group_of [file tail $name]] ne "clk"} {
            dict lappend members "pin [group_of $name]" $pin
        }
    }
}
set groups {}
dict for {key objects} $members {
    lassign $key kind group
    set direction [get_property [lindex $objects 0] direction]
    if {$kind eq "pin"} {
        set selection [list -through $objects]
    } elseif {$direction eq "input"} {
        set selection [list -from $objects]
    } else {
        set selection [list -to $objects]
    }
    with_output_to_variable text {
        report_checks -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 -format json
    }
    if {![regexp {^\s*\{\s*"checks"} $text]} {
        fail "$tag: the report of $kind $group is not in the expected form"
    }
    lappend groups "{\"kind\": \"$kind\", \"group\": [quoted $group], \"direction\": \"$direction\", \"report\": $text}"
}
puts "timing: [llength $groups] port and pin groups reported"

# Write the session's figures and reports
set file [open $::env(GRADE_OUT) w]
puts $file "{\"level\": \"$level\", \"mode\": \"$mode\", \"corner\": \"$corner\", \"check\": \"$check\","
puts $file " \"design\": [quoted $::env(GRADE_DESIGN)], \"partitions\": \[[join [lmap name $partitions {quoted $name}] {, }]\],"
puts $file " \"period_ps\": $period,"
puts $file " [join $figures {, }],"
puts $file " \"failing\": $failing,"
puts $file " \"srams\": \[[join $srams ",\n"]\],"
puts $file " \"groups\": \[[join $groups ",\n"]\]}"
close $file
puts "timing: wrote $::env(GRADE_OUT)"
