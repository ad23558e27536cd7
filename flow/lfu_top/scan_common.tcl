# Scan helpers

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a data pin, through buffers and inverters, if any
proc driving_register {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [$driver getMaster]
        if {[$master isSequential] && ![$master isBlock]} { return $driver }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Replace a flop by a scan flop of the same name, place and nets
proc replace_by_scan_flop {inst scan} {
    set name [$inst getName]
    set flop [odb::dbInst_create [ord::get_db_block] $scan "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $flop rename $name
}

# Follow a net through a port buffer to the net that the logic reads
proc scan_logic_net {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL"} { return [$out getNet] }
        }
    }
    return $net
}
