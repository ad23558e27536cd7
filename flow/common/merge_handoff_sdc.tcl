# Hand-off constraints from both corners

# Setup is signed off at the slow corner and hold at the fast one. The late
# (-max) port delays are therefore taken from the slow corner's constraints
# and the early (-min) ones from the fast corner's, each counting from the
# reference register that its own corner chose. Every other command must be
# the same at both corners.

proc fail {message} {
    puts "handoff: FAIL, $message"
    exit 1
}

if {$argc != 3} {
    fail "usage: merge_handoff_sdc.tcl SLOW.sdc FAST.sdc OUT.sdc"
}
lassign $argv slow_path fast_path out_path

# Split a file into commands, joining continued lines, and comments
proc commands {path} {
    if {[catch {open $path} file]} {
        fail "no file $path"
    }
    set commands {}
    set current ""
    while {[gets $file line] >= 0} {
        append current $line
        if {[string index $line end] eq "\\"} {
            append current \n
            continue
        }
        if {[string trim $current] ne ""} {
            lappend commands $current
        }
        set current ""
    }
    close $file
    if {$current ne ""} {
        fail "$path ends inside a continued line"
    }
    return $commands
}

# Name a port delay by its side and, for pairing, by its text without the
# reference register
proc delay_side {command} {
    if {![regexp {^set_(input|output)_delay\s} $command]} {
        return ""
    }
    set words [split $command]
    set late [expr {"-max" in $words}]
    set early [expr {"-min" in $words}]
    if {$late == $early} {
        fail "port delay for both sides, which can't be split by corner: $command"
    }
    return [expr {$late ? "max" : "min"}]
}
proc delay_key {command} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} key
    return $key
}

set slow [commands $slow_path]
set fast [commands $fast_path]

# Collect the fast corner's early delays and both corners' other commands
set early {}
set fast_other {}
foreach command $fast {
    if {[string match #* $command]} continue
    switch -- [delay_side $command] {
        min { dict set early [delay_key $command] $command }
        max {}
        default { lappend fast_other $command }
    }
}

# Write the slow corner's commands, with the early delays of the fast one
set out {}
set slow_other {}
set counts {max 0 min 0 other 0}
foreach command $slow {
    if {[string match "# libraries:*" $command]} continue
    if {[string match #* $command]} {
        lappend out $command
        continue
    }
    set side [delay_side $command]
    if {$side eq "min"} {
        set key [delay_key $command]
        if {![dict exists $early $key]} {
            fail "no early delay at the fast corner for: $key"
        }
        lappend out [dict get $early $key]
        dict unset early $key
    } else {
        lappend out $command
        if {$side eq ""} {
            lappend slow_other $command
            set side other
        }
    }
    dict incr counts $side
}
if {[dict size $early]} {
    fail "[dict size $early] early delays at the fast corner only, such as: [lindex [dict keys $early] 0]"
}
foreach a $slow_other b $fast_other {
    if {$a ne $b} {
        fail "the corners differ beyond their port delays: '$a' at the slow corner, '$b' at the fast one"
    }
}

set file [open $out_path w]
puts $file "# [file rootname [file tail $out_path]]: -max port delays from the slow corner, -min from the fast corner"
puts $file [join $out \n]
close $file
puts "handoff: wrote $out_path, [dict get $counts max] late delays from the slow corner,\
    [dict get $counts min] early delays from the fast corner, [dict get $counts other] other commands"
