# Scan flop swap

# Trace a pin back through buffers and inverters to a port
proc scan_source_port {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

# Replace a flop by a scan flop of the same name, place and nets
proc scan_replace {inst scan} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set flop [odb::dbInst_create $block $scan "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    lassign [$inst getLocation] x y
    $flop setOrient [$inst getOrient]
    $flop setLocation $x $y
    odb::dbInst_destroy $inst
    $flop rename $name
}

# Swap every plain rising-edge flop for the scan flop of its size and
# flavour; both have D, CLK and QN alike. A flop that samples rst_n straight
# sees its asynchronous assertion like a synchronizer's first stage, so it
# stays out of the chains to keep scan paths out of that crossing.
set async_inputs {rst_n}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
        continue
    }
    if {[scan_source_port [$inst findITerm D]] in $async_inputs} {
        lappend kept [$inst getName]
        continue
    }
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
        error "scan: no scan flop for [$inst getName] ($name)"
    }
    scan_replace $inst $scan
    incr swapped
}
global_connect

# Report what stays plain
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain
    }
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain: $kept"
if {$plain != [llength $kept]} {
    error "scan: $plain plain sequential cells left, [llength $kept] expected"
}
