# Functions of the logic cells

read_db $::env(MIX_ODB)
set block [ord::get_db_block]

# Cells that the layout flow adds, by the names that it gives them
proc added_kind {name} {
    foreach {pattern kind} {
        {^(input|output)[0-9]+$}                       port
        {^scan_(in|out)_[0-9]+_buffer$}                port
        {^(load_slew|max_length|max_cap)[0-9]+$}       repair
        {^(rebuffer|split)[0-9]+$}                     repair
        {^hold[0-9]+$}                                 repair
        {^clkbuf_|^clkload|^cts_}                      clock
        {^scan_en_(trunk|leaf)_}                       scan_enable
        {^spare_}                                      spare
    } {
        if {[regexp $pattern $name]} { return $kind }
    }
    return ""
}

# Function of a master, from its name without drive and threshold
proc function_of {root} {
    foreach {pattern function} {
        {^INV}          inverter
        {^BUF}          buffer
        {^AND}          and
        {^OR}           or
        {^NAND|^NOR}    nand_nor
        {^(AOI|OAI)}    and_or_invert
        {^(AO|OA)}      and_or
        {^(XOR|XNOR)}   xor
        {^(FA|HA|MAJ)}  adder
    } {
        if {[regexp $pattern $root]} { return $function }
    }
    return other
}

# Count the logic cells by master and function
set roots [dict create]
set functions [dict create]
set left_out [dict create]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
    set kind [added_kind [$inst getName]]
    if {$kind ne ""} {
        dict incr left_out $kind
        continue
    }
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] -> root]} {
        error "mix: no function for [$master getName]"
    }
    dict incr roots $root
    dict incr functions [function_of $root]
    incr logic
}
if {$logic == 0} {
    error "mix: no logic cell in $::env(MIX_ODB)"
}

# Report each function and its masters, largest first
puts "mix: $logic logic cells"
dict for {kind count} $left_out { puts "mix: left out $count $kind cells" }
foreach {function count} [lsort -stride 2 -index 1 -integer -decreasing $functions] {
    set masters {}
    foreach {root number} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
        if {[function_of $root] eq $function} { lappend masters "$root $number" }
    }
    puts [format "mix: %-14s %6d %5.1f%%  %s" $function $count [expr {100.0 * $count / $logic}] [join $masters ", "]]
}
